Runs 27 and 28: clock pads judged at global route
=================================================

Input: run 26's stitched database (commit 82f5c6b), taken through a changed clock tree stage and global route
stage on 4 threads beside run 26. The change is runs/27_clock_pads.patch, which applies to flow/cts.tcl and
flow/groute.tcl of 82f5c6b. It ports the clock trial of runs/24 to the current flow and adds two of the design
review's answers to it. Both runs were judged on the clock schedule at global route and were not routed. They
count as one attempt at the skew target, since they share one structure.

Change
------

* At the clock tree stage, the registers within three logic levels of an SRAM input are padded to within 12 ps of
  the latest register on placement parasitics, before the SRAM clock pins are hung 30 ps ahead of them at FF.
* At global route, after the leaf splits, each leaf's registers that arrive more than 40 ps before the latest
  register get a pad buffer, in two rounds on global route parasitics. The pad sits at the centre of the registers
  it drives, and the split rule (45 ps at SS) is applied to the pad nets after the rounds (design review G8).
* Run 27 left the 114 registers that launch a clock gate enable unpadded (design review G6). Run 28 padded them
  with the rest.

Clock tree stage
----------------

.. code-block:: text

   SRAM launch pads round 1: 631 launching registers, 54 leaves to pad
   SRAM launch pads round 2: 631 launching registers, 44 leaves to pad
   SRAM launch pads round 3: 631 launching registers, 28 leaves to pad
   u_cand/u_macro/clk from clknet_leaf_27_core_clk_regs through u_cand_clock_buffer,
       driver arrival 187.3 ps at FF for a target of 198.0 ps, 22.7 um away
   [INFO RSZ-0032] Inserted 6794 hold buffers.
   cts slow: WNS -17.2 ps, TNS -66.5 ps, hold WNS 25.0 ps
   cts fast: WNS 71.0 ps, TNS 0.0 ps, hold WNS -3.9 ps

The SRAM pins moved 25 to 32 ps later at FF with their padded launchers (targets 196.3 to 202.3 ps, against
166.4 to 177.3 ps on run 26), and the stage's hold repair took 6,794 buffers against 4,285. The new signal
buffers of the stage were counted by the endpoint that they lead to, following buffer chains, against run 26's
clock tree database:

.. list-table::
   :header-rows: 1

   * - endpoints
     - run 26
     - run 27
   * - D pins of u_store
     - 12
     - 1,078
   * - u_cand's SRAM inputs
     - 0
     - 680
   * - u_line1's SRAM inputs
     - 17
     - 171
   * - u_ctu's SRAM inputs
     - 11
     - 87
   * - D pins of u_ctu_memory
     - 180
     - 278
   * - all new signal buffers
     - 4,316
     - 6,825

This is design review G2 and G3 as they were written. The launchers deeper than three levels stay early while the
SRAM pins move later, so u_cand's inputs again need hold from their data path (680 buffers, against 1,755 on run
25). The padded launchers capture later than their unpadded neighbours, so the D pins of u_store take 1,078.

Global route
------------

.. code-block:: text

   global slow: WNS -44.4 ps, TNS -4343.0 ps, hold WNS 28.6 ps        (run 26: -36.9 ps)
   clock schedule leaves: registers 342.5 to 425.7 ps (window 83.2), SRAM pins 356.6 to 374.3 ps, skew 83.2 ps

   run 27, gate enable launchers unpadded
   clock pads: 32 clock gate enables, 114 launching registers left unpadded
   clock pads at global route round 1: 342.5 to 425.7 ps at SS, 737 leaves to pad
   clock pads at global route round 2: 340.9 to 423.9 ps at SS, 444 leaves to pad
   clock schedule padded: registers 340.8 to 423.9 ps (window 83.1), SRAM pins 356.3 to 374.7 ps, skew 83.1 ps

   run 28, every register padded
   clock pads at global route round 1: 342.5 to 425.7 ps at SS, 740 leaves to pad
   clock pads at global route round 2: 360.7 to 423.9 ps at SS, 447 leaves to pad
   clock schedule padded: registers 374.1 to 423.9 ps (window 49.8), SRAM pins 356.3 to 374.6 ps, skew 67.6 ps

All arrivals are late arrivals at SS on the global route estimate. On that estimate the window before the pads is
83.2 ps, close to the 84.8 ps that run 22 had once routed. Run 24's routed window was 59.1 ps, and its latest
register 339.7 ps against 423.9 to 425.7 ps here, so this estimate reads the insertion about a quarter high.

In run 27 the earliest registers were the clock gate enable launchers that it left alone, and the window stayed
at 83.1 ps, over the 80 ps budget before any drift. In run 28 they were padded too, and the window closed to
49.8 ps with the SRAM pins 17.8 ps under it, 67.6 ps of skew on this estimate. That meets the budget at global
route. The price is the enable setup that design review G6 describes, which the global route repair and the ECO
would have to recover, and the hold buffers of the clock tree stage above.

Run 27 was stopped during its hold repair, once its window was known. Run 28 went on into the stage's repair.
Its hold rounds took 36 and 469 buffers (219 and 1,747 on run 26), since the pads bring the early registers up to
their neighbours, and slew repair 728 buffers. Its incremental pass after the repair then stopped on congestion
like run 26's, with one global route cell one track over at (6.27, 281.58) um in the same north-west corner. It
carried the read of the SDC before the repair that runs/29 found to be the cause.

Diagnosis
---------

The pads work on the global route estimate once every early register may be padded, so the register window can be
brought under the budget there. The launcher padding at the clock tree stage is what costs. Chosen by depth, it
leaves deep launchers early and brings back the SRAM input hold that run 25 had, and it moves hold onto the
launchers' fan-in. Design review G1 and G2 ask for the launchers to be taken by timing fan-in and padded as one
group, or for the SRAM pins to stay where run 24 put them and the global route pads alone to lift the window
around them. The second is the smaller change, since the global route pads already lift the launchers into the
window. Either is untried.

Neither run reached routing. Run 26 showed that the flow of 82f5c6b stops at the incremental pass after the global
route repair on congestion in the north-west corner (runs/26), and that has to be settled first, since any
routed attempt passes through it.
