Run 01: first synthesis and the choice of W
===========================================

The first synthesis of the whole lane ran ORFS synthesis (hierarchical, LVT, empty adder map, ``-noabc``, slow
corner, 943 ps) once for each residual-path width, with the RTL of commit 06f1131 (design.json with the four residual sub-module files added) and a clock-only SDC. The cell
count is every standard cell of the netlist, buffers included, and the area excludes nothing but is before scan
swap, taps and repair.

.. list-table::
   :header-rows: 1

   * - W
     - cells
     - area (um2, macros 5,790 included)
   * - 2
     - 196,272
     - 31,658
   * - 4
     - 207,424
     - 33,060
   * - 8
     - 232,596
     - 36,201

All three are about four times the planned 52,000 cells. By count alone W = 2 is nearest the plan, but W = 2
cannot meet the specification's goals of 256 cycles for the 16 candidates of an 8x8 CU (1,024 / W = 512 at W = 2)
and 120 cycles of candidate latency, so the lane stays at W = 4. The size hardly moves with W, which shows that
the DCT cores were fully parallel whatever W was.

Of the 207,424 cells at W = 4, 47,042 are XNOR2 and 25,534 MAJ (the adders), and 15,853 are flip-flops against the
plan's 5,800. The largest owners were the inverse transform (about 55,000 with its cores, transpose and carry-save
trees), the forward transform (about 35,000), the job intake (18,682) and the matrix unit (12,750).

The cause is in the RTL, not in the synthesis settings: four fully parallel 8-point DCT cores with registered
carry-save rows, a per-bit write path for the slot originals, and wide pipeline registers. The fix that followed
is an area pass over the residual path and the front units, recorded in the next run.
