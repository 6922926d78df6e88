s/^\(  assign update_behind  = (update_owed\[2:1\] != 2'd0) & update_ready & (\)~snoop_wants/\1snoop_wants/
