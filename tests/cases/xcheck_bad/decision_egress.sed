/^ *fifo_count <= '0;$/d
