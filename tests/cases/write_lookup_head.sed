s/^      index = wrap_add(head, INDEX_WIDTH'(age));$/      index = wrap_add({head[2], ~head[1], head[0]}, INDEX_WIDTH'(age));/
