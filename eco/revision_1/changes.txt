# REVISION.METAL bit 0 from 0 to 1
# The bit's net moves from the low tie cell of its pair to the high one beside it.
disconnect u_revision.g_bit[0].u_low L
connect u_revision.g_bit[0].u_high H u_revision.g_bit[0].low
