# Register arrays before synthesis

# Map every register array to flip-flops, one word a row, as it is declared.
# Left as memories, the arrays have their write ports merged into wide rows
# (in_visit_q becomes 2 rows of 80 bits for 32 words of 5), their unused bits
# dropped and the rest numbered again, and some reads registered through
# flip-flops with made-up names. No register of the RTL has those names.
memory_collect
memory_map
