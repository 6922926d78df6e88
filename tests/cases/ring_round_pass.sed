s/^\(  assign ring_turn      = ring_due & \)((wq_count != 3'd0) | ~ring_conflict)/\1((wq_pending != 3'd0) | ((wq_count == 3'd0) \& ~ring_conflict))/
s/^\(      grant_ring  = \)(wq_pending == 3'd0) & ~ring_conflict;/\1(wq_count == 3'd0) \& ~ring_conflict;/
s/^\(    end else if (ring_ready & \)(wq_pending == 3'd0)) begin/\1(wq_count == 3'd0)) begin/
