# REVISION.METAL bit 0 from 0 to 1
# The bit's net moves from the low tie cell of its pair to the high one beside it, whose own
# one-pin net goes.
disconnect u_revision.g_bit[0].u_low L
disconnect u_revision.g_bit[0].u_high H
connect u_revision.g_bit[0].u_high H u_revision.g_bit[0].low
