# ==============================================================================
# hoolock_output_queue.sed : output FIFO count without its reset
# ==============================================================================
s/^      fifo_count <= '0;$/      fifo_count <= fifo_count;/
