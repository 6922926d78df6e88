s/^\(      index = wrap_add(head, INDEX_WIDTH'(age));\)$/\1\n      if ((age == 0) \&\& (head >= INDEX_WIDTH'(DEPTH))) index = {head[2], ~head[1], head[0]} - INDEX_WIDTH'(DEPTH);/
