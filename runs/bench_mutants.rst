Bench and mutants, first landing
================================

The top-level bench ran on the full RTL with ``signoff run signoff/mlsd_top.toml --only
lock,design,bench``: 9 runs pass, 8.000 symbols a cycle, latency 177 cycles (176 to 178 over the
runs). The same bench passes at each partition's level, where the partitions are tested as they
stand inside the top.

The first mutant run missed the bar of the whole-design draw by one::

    FAIL  mutants  all: 83.333 % (at least 85), 25 of 30 caught
                   control: 75 % (at least 70), 15 of 20 caught

Two survivors showed checks missing from the bench: ``apb_prdata`` driven during writes, and
``STATUS.IDLE`` ignoring the reorder buffer. The review of the second found an RTL fault as well:
IDLE read 1 while a window was open in the framer or waiting for its slot. The interface
specification now states what ``apb_prdata`` shows outside reads and what IDLE waits for, the RTL
was fixed, and five directed checks were added (read data outside reads, IDLE against the cycles
in which a window is surely in the block, register values across a core reset, an APB reset
during the copy after a core reset, and the earliest landing of a status snapshot).

========================== ============ ============
draw                       first run    after fix
========================== ============ ============
all (bar 26 of 30)         25           29
control (bar 14 of 20)     15           17
========================== ============ ============

Survivors left: a gate-enable term of engine 0 that only changes power, two reset terms of
self-emptying shift registers that differ only for resets shorter than the specified 16 cycles,
and one reset value that is set again in the first cycle after reset. The RTL's assertions were
also guarded so that they are judged only after reset; from random starts they had fired before
reset acted.
