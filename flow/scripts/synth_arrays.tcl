# Register arrays before synthesis

# Map every register array to flip-flops, one word a row, as the RTL reads.
# Left as memories, the arrays have their write ports merged into wide rows
# (in_visit_q becomes 2 rows of 80 bits for 32 words of 5), and the
# flip-flops are then named by row and bit of that shape, which no register
# of the RTL has.
memory_collect
memory_map
