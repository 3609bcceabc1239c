Trial synthesis: matrix width
=============================

The first full-size synthesis ran the RTL at both ends of the range that the
architects accept for ``MATRIX_SLOTS``, with the flow's functional-mode
constraints, on the slow corner with all three threshold flavours. The netlist
counts below include the 13 register file macros (Liberty area 82.4 um2
each).

============================ ============ ============
figure                       16 slots     8 slots
============================ ============ ============
cells                        72,211       74,366
registers                    11,864       13,222
area (um2, Liberty)          10,920.2     11,321.3
worst slack, ideal wires     -79 ps       -105 ps
wall time                    20 s         21 s
============================ ============ ============

At 8 slots the matrix takes two passes per micro-op, and the extra pass
registers (1,358 more bits) cost more than the smaller compare array saves.
The 16-slot build is smaller and faster, so the design stays at the default
``MATRIX_SLOTS = 16``. The synthesized area sets the outline: 11,176.7 um2
of cells and macros by their LEF sizes gives a core of 207.36 x 103.68 um at
52% (see the first placement record).

The synthesis report's slack counts wires by fan-out only and is pessimistic.
Its worst path at 16 slots runs inside the write buffer (``u_wbuf.old`` to
``u_wbuf.granule``); after placement that path meets with room, and the
address stage leads (first placement record).

Two properties of the netlist matter for later steps:

* Registers keep their RTL names and values, so every kit flop (DFFHQN, QN
  only) is followed by an inverter: 12,156 INVx1 for 11,864 registers, about
  530 um2.
* Synthesis inferred only 9 clock gates (43 bits). The core registers are
  clocked through the test clock mux, where clk and wrck meet, and synthesis
  gates no register behind such a merge. The macros' own read and write
  gates (26) are instantiated in the RTL and stay. More gating would need
  explicit gates in the RTL.

Not checked here: equivalence of either netlist with the RTL.
