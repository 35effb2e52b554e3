==================================================
Run 10: route at SQ_DEPTH 17, and the first mutants
==================================================

The RTL of commit 8b7456d, with ``SQ_DEPTH`` 17, went through every stage to
the finished database with the flow of commits 8c4d605 to 165e3fa, at six
threads. Synthesis gave 136,684 cells and estimated the clock missed by
63 ps.

Flow changes
============

The north pins keep clear of the whole strap width where a top rail ends
beside a north-band macro, since the grid generator may place that stack
anywhere under the strap. This removed the M5 short of run 09 at
``l2_fill_data[93]`` and narrowed the north pin pitch from 0.308 to
0.278 um. Each SRAM is clocked from a tree net that does not arrive late,
with delay buffers for the lead that remains, and its clock cells are kept
out of repair. The SRAM leads after repair went from -13.8 to 86.0 ps
(run 09) to 23.4 to 47.0 ps. Input ports that repair left without a buffer
get one again after each repair (104 after placement, 81 after the tree).

Figures
=======

The flow's own reports give the figures below, setup at SS and hold at SS
and FF.

================  ==========  ===========  ========  ==========  =======  =====
Stage             Setup WNS   Setup TNS    Hold WNS  Hold cells  Cells    Util.
================  ==========  ===========  ========  ==========  =======  =====
place             -36.3       -4,439       -29.4     0           169,418
clock tree        -273.4      -397,078     -7.3      16,660      184,916  67.2%
global route      -778.7      -1,467,958   -35.0     16,660      184,916
route             -337.4      -634,530     -1.6      24,776      194,555  68.0%
finish            -281.9      -409,143     -10.4     24,776      194,555  68.0%
================  ==========  ===========  ========  ==========  =======  =====

The router left no violation and no antenna violation. Clock insertion after
extraction was 391 to 488 ps, and the skew at port registers 25.5 ps.

The worst paths after the tree carry about 1 ns of store-queue logic, for
example ``u_mb.g_slot_payload[3].mark_q`` to ``u_sq.drain_word`` (-273 ps),
and after the route ``u_sq.miss_meta`` (-337 ps). The queue's picks over 17
entries are longer than over 10, so the RTL has to shorten them. Most of the
16,660 hold cells at the tree serve the SRAM inputs' hold time, and hold
repair at the route stage still adds about 8,100 cells on global-route
parasitics. Copying every clock gate of more than 48 registers, one copy per
group of nearby registers, made the slack worse (-291 ps) and was not kept.

Mutants
=======

With every testbench run passing at ``SQ_DEPTH`` 17 (commit 5cf1a26), the
mutants check passed both draws in 766 s::

   PASS  bench        16 of 16 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 766 s

Seven mutants survived and are weaknesses of the testbench:

=======  =======================================  ======================================
Draw     Place                                    Mutant
=======  =======================================  ======================================
all      store queue, ``replay_pa`` select        bit 0 stuck at 0
all      store queue, ``position_blocked``        stale-mark term stuck at 0
all      miss buffers, ``victim_rotate[2]``       stuck at 1
control  miss buffers, ``bank_owner_wb``          write-back bank hold-off stuck at 1
control  miss buffers, ``drop_pending``           the copy state not counted
control  miss buffers, ``slot_delay``             bit 0 of the countdown stuck at 0
control  miss buffers, ``done_data``              entry compare stuck at 1
=======  =======================================  ======================================

Not run: the sign-off slack and electrical checks on this layout, the drop
analysis, the scan shift simulation, and the whole sign-off.
