// =============================================================================
// dap_model.sv
// Reference model of the partitioner for the testbench
// =============================================================================

package dap_model;

  import dap_pkg::*;

  // ---------------------------------------------------------------------------
  // SEC-DED (64,57)
  // ---------------------------------------------------------------------------

  localparam int SECDED_CLEAN         = 0;
  localparam int SECDED_CORRECTED     = 1;
  localparam int SECDED_UNCORRECTABLE = 2;

  // Class methods keep one copy of the code, where package functions would be
  // inlined and their loops unrolled at every call.
  class secded;
    static int position [57];
    static bit ready;

    static function void prepare();
      int count;
      count = 0;
      /* verilator unroll_disable */
      for (int value = 3; value < 64; value++) begin
        if ((value & (value - 1)) != 0) begin
          position[count] = value;
          count++;
        end
      end
      ready = 1;
    endfunction

    static function logic [63:0] encode(logic [56:0] data);
      logic [5:0]  check;
      logic [63:0] word;
      if (!ready) begin
        prepare();
      end
      check = '0;
      /* verilator unroll_disable */
      for (int j = 0; j < 57; j++) begin
        if (data[j]) begin
          check ^= 6'(position[j]);
        end
      end
      word = {1'b0, check, data};
      word[63] = ^word[62:0];
      return word;
    endfunction

    static function int decode(logic [63:0] word, output logic [56:0] data);
      logic [63:0] clean;
      logic [5:0]  syndrome;
      logic        parity;
      clean    = encode(word[56:0]);
      syndrome = clean[62:57] ^ word[62:57];
      parity   = ^word;
      data     = word[56:0];
      if (!parity && syndrome == 0) begin
        return SECDED_CLEAN;
      end
      if (!parity) begin
        return SECDED_UNCORRECTABLE;
      end
      /* verilator unroll_disable */
      for (int j = 0; j < 57; j++) begin
        if (position[j] == int'(syndrome)) begin
          data[j] = !data[j];
        end
      end
      return SECDED_CORRECTED;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Failure report
  // ---------------------------------------------------------------------------

  class bench_report;
    static int errors;

    static function void fail(string text, longint cycle, realtime now);
      errors++;
      $display("CHECK FAILED at %0.3f ns, cycle %0d: %s", now, cycle, text);
      $display("BENCH FAIL");
      $error("%s", text);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Snoop-filter entries
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] tag;
    logic [3:0]  domain;
    logic [1:0]  state;
    logic [2:0]  count;
  } filter_entry_t;

  function automatic logic [56:0] filter_data(filter_entry_t entry);
    logic [56:0] data;
    data = '0;
    data[SFW_TAG_MSB:SFW_TAG_LSB]       = entry.tag;
    data[SFW_DOMAIN_MSB:SFW_DOMAIN_LSB] = entry.domain;
    data[SFW_STATE_MSB:SFW_STATE_LSB]   = entry.state;
    data[SFW_COUNT_MSB:SFW_COUNT_LSB]   = entry.count;
    return data;
  endfunction

  function automatic filter_entry_t filter_unpack(logic [56:0] data);
    filter_entry_t entry;
    entry.tag    = data[SFW_TAG_MSB:SFW_TAG_LSB];
    entry.domain = data[SFW_DOMAIN_MSB:SFW_DOMAIN_LSB];
    entry.state  = data[SFW_STATE_MSB:SFW_STATE_LSB];
    entry.count  = data[SFW_COUNT_MSB:SFW_COUNT_LSB];
    return entry;
  endfunction

  function automatic string entry_text(filter_entry_t entry);
    return $sformatf("tag %08h domain %0d state %0d count %0d", entry.tag, entry.domain, entry.state,
                     entry.count);
  endfunction

  // ---------------------------------------------------------------------------
  // Table contents and permission check
  // ---------------------------------------------------------------------------

  localparam int OUTCOME_FORWARD = 0;

  class table_model;
    logic [127:0] rows [3][256];
    bit           loaded [3][256];
    bit           changing [3][256];

    function new();
      foreach (loaded[select, row]) begin
        rows[select][row]     = '0;
        loaded[select][row]   = 0;
        changing[select][row] = 0;
      end
    endfunction

    function void write_row(int select, int row, logic [127:0] data);
      rows[select][row]   = data;
      loaded[select][row] = 1;
    endfunction

    function bit domain_of(logic [7:0] bus, logic [4:0] device, output logic [3:0] domain);
      domain = rows[0][bus][device * 4 +: 4];
      return loaded[0][bus] && !changing[0][bus];
    endfunction

    function bit masks_of(logic [45:0] address, output logic [15:0] read_mask, output logic [15:0] write_mask);
      int row;
      int lane;
      row        = address[HDR_MASK_ROW_MSB:HDR_MASK_ROW_LSB];
      lane       = address[HDR_LANE_MSB:HDR_LANE_LSB];
      read_mask  = rows[1][row][lane * 16 +: 16];
      write_mask = rows[2][row][lane * 16 +: 16];
      return loaded[1][row] && loaded[2][row] && !changing[1][row] && !changing[2][row];
    endfunction

    // Reason of a request in a given domain, OUTCOME_FORWARD when it may pass
    function int judge(logic [127:0] header, logic [3:0] domain, bit enable);
      logic [3:0]  opcode;
      logic [15:0] read_mask;
      logic [15:0] write_mask;
      bit          known;
      opcode = header[HDR_OPCODE_MSB:HDR_OPCODE_LSB];
      known  = masks_of(header[HDR_ADDR_MSB:HDR_ADDR_LSB], read_mask, write_mask);
      if (!enable) begin
        return REJ_DISABLED;
      end
      if (opcode > OP_LAST) begin
        return REJ_BAD_OPCODE;
      end
      if (opcode inside {OP_RD, OP_RDS, OP_EVC}) begin
        if (!read_mask[domain]) begin
          return REJ_NO_READ;
        end
      end else if (!write_mask[domain]) begin
        return REJ_NO_WRITE;
      end
      return OUTCOME_FORWARD;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Snoop filter contents per the update and snoop rules
  // ---------------------------------------------------------------------------

  // Ways keep their positions: an allocation takes the lowest free way, and a
  // victim is taken at the pointer, which skips uncorrectable ways and moves past
  // each victim. Every back-invalidate the model expects is listed by line.
  class filter_model;
    filter_entry_t ways [256][4];
    bit            bad [256][4];
    int            pointer;
    int            dropped;
    int            expected_invalidates [logic [43:0]];

    function void clear();
      foreach (ways[set, way]) begin
        ways[set][way] = '0;
        bad[set][way]  = 0;
      end
      pointer = 0;
      dropped = 0;
      expected_invalidates.delete();
    endfunction

    function int find(int set, logic [31:0] tag);
      for (int way = 0; way < SF_WAYS; way++) begin
        if (!bad[set][way] && ways[set][way].state != SF_STATE_I && ways[set][way].tag == tag) begin
          return way;
        end
      end
      return -1;
    endfunction

    function bit set_bad(int set);
      for (int way = 0; way < SF_WAYS; way++) begin
        if (bad[set][way]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void expect_invalidate(logic [39:0] line, logic [3:0] domain);
      logic [43:0] key;
      key = {domain, line};
      if (expected_invalidates.exists(key)) begin
        expected_invalidates[key]++;
      end else begin
        expected_invalidates[key] = 1;
      end
    endfunction

    function void place(int set, filter_entry_t entry);
      int way;
      int tries;
      for (way = 0; way < SF_WAYS; way++) begin
        if (!bad[set][way] && ways[set][way].state == SF_STATE_I) begin
          ways[set][way] = entry;
          return;
        end
      end
      tries = 0;
      while (bad[set][pointer] && tries < SF_WAYS) begin
        pointer = (pointer + 1) % SF_WAYS;
        tries++;
      end
      if (tries == SF_WAYS) begin
        dropped++;
        return;
      end
      expect_invalidate({ways[set][pointer].tag, 8'(set)}, ways[set][pointer].domain);
      ways[set][pointer] = entry;
      pointer = (pointer + 1) % SF_WAYS;
    endfunction

    // Completion of a coherent request
    function void update(logic [3:0] opcode, logic [39:0] line, logic [3:0] domain);
      int            set;
      int            way;
      filter_entry_t entry;
      set = line[7:0];
      way = find(set, line[39:8]);
      entry.tag    = line[39:8];
      entry.domain = domain;
      entry.state  = (opcode == OP_RDS) ? SF_STATE_S : SF_STATE_E;
      entry.count  = 1;
      case (opcode)
        OP_RDS, OP_RDO: begin
          if (way >= 0 && ways[set][way].domain == domain) begin
            if (opcode == OP_RDS) begin
              ways[set][way].state = SF_STATE_S;
              if (ways[set][way].count != SF_COUNT_STICKY) begin
                ways[set][way].count++;
              end
            end else begin
              ways[set][way].state = SF_STATE_E;
              ways[set][way].count = 1;
            end
          end else if (way >= 0) begin
            expect_invalidate(line, ways[set][way].domain);
            ways[set][way] = entry;
          end else begin
            place(set, entry);
          end
        end
        OP_EVC: begin
          if (way >= 0 && ways[set][way].domain == domain) begin
            if (ways[set][way].count == SF_COUNT_STICKY) begin
            end else if (ways[set][way].state == SF_STATE_E || ways[set][way].count <= 1) begin
              ways[set][way] = '0;
            end else begin
              ways[set][way].count--;
            end
          end
        end
        OP_WB: begin
          if (way >= 0 && ways[set][way].domain == domain) begin
            ways[set][way] = '0;
          end
        end
        default: begin
        end
      endcase
    endfunction

    // Snoop effect; returns the expected result and fills domain and count
    function logic [1:0] snoop(logic [39:0] line, logic [1:0] kind, output logic [3:0] domain,
                               output logic [2:0] count);
      int         set;
      int         way;
      logic [1:0] result;
      set    = line[7:0];
      domain = 0;
      count  = 0;
      if (set_bad(set)) begin
        return SNR_UNCORRECTABLE;
      end
      way = find(set, line[39:8]);
      if (way < 0) begin
        return SNR_MISS;
      end
      domain = ways[set][way].domain;
      count  = ways[set][way].count;
      result = (ways[set][way].state == SF_STATE_E) ? SNR_HIT_E : SNR_HIT_S;
      if (kind == SNP_INVALIDATE) begin
        ways[set][way] = '0;
      end else if (kind == SNP_SHARE && result == SNR_HIT_E) begin
        ways[set][way].state = SF_STATE_S;
        ways[set][way].count = 1;
      end
      return result;
    endfunction

    // Back-invalidate seen on the fabric; 1 when the model accounts for it
    function bit back_invalidate(logic [39:0] line, logic [3:0] domain, bit from_walk);
      int          set;
      int          way;
      logic [43:0] key;
      set = line[7:0];
      key = {domain, line};
      if (expected_invalidates.exists(key)) begin
        expected_invalidates[key]--;
        if (expected_invalidates[key] == 0) begin
          expected_invalidates.delete(key);
        end
        return 1;
      end
      way = find(set, line[39:8]);
      if (!from_walk || way < 0 || ways[set][way].domain != domain) begin
        return 0;
      end
      ways[set][way] = '0;
      return 1;
    endfunction

    function int valid_ways(int set);
      int total;
      total = 0;
      for (int way = 0; way < SF_WAYS; way++) begin
        if (!bad[set][way] && ways[set][way].state != SF_STATE_I) begin
          total++;
        end
      end
      return total;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Control and status registers
  // ---------------------------------------------------------------------------

  class csr_model;
    logic [31:0] control;
    logic [31:0] inject_control;
    logic [31:0] inject_low;
    logic [31:0] inject_high;
    longint      forwarded;
    longint      rejected;
    longint      retried;
    longint      snoops;
    longint      back_invalidates;

    function void reset();
      control          = 0;
      inject_control   = 0;
      inject_low       = 0;
      inject_high      = 0;
      forwarded        = 0;
      rejected         = 0;
      retried          = 0;
      snoops           = 0;
      back_invalidates = 0;
    endfunction

    function bit readable(logic [7:0] address);
      return address inside {CSR_ID, CSR_CONTROL, CSR_MOVE_STATUS, CSR_ERROR_LOG, CSR_INJECT_CTRL,
                             CSR_INJECT_MASK_LO, CSR_INJECT_MASK_HI, [CSR_CNT_FORWARDED:CSR_CNT_DROPPED]};
    endfunction

    // Expected value of a register whose value the bench can know exactly
    function bit expected(logic [7:0] address, output logic [31:0] value);
      value = 0;
      case (address)
        CSR_ID:             value = {DAP_ID_CODE, 8'h00, 8'(TRACKER_ENTRIES)};
        CSR_CONTROL:        value = control;
        CSR_INJECT_MASK_LO: value = inject_low;
        CSR_INJECT_MASK_HI: value = inject_high;
        CSR_CNT_FORWARDED:  value = 32'(forwarded);
        CSR_CNT_REJECTED:   value = 32'(rejected);
        CSR_CNT_RETRY:      value = 32'(retried);
        CSR_CNT_SNOOPS:     value = 32'(snoops);
        CSR_CNT_BACKINV:    value = 32'(back_invalidates);
        default:            return 0;
      endcase
      return 1;
    endfunction

    // Effect of a register write on the model
    function void write(logic [7:0] address, logic [31:0] value);
      case (address)
        CSR_CONTROL:        control     = {31'b0, value[0]};
        CSR_INJECT_MASK_LO: inject_low  = value;
        CSR_INJECT_MASK_HI: inject_high = value;
        default: begin
        end
      endcase
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Effect of a move on the device table
  // ---------------------------------------------------------------------------

  function automatic logic [127:0] moved_row(logic [127:0] row, logic [4:0] device, logic [3:0] domain);
    logic [127:0] result;
    result = row;
    result[device * 4 +: 4] = domain;
    return result;
  endfunction

endpackage
