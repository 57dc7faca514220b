Run 13: the project's own checks on the stitched and clock-tree databases
==========================================================================

Input: the stitched and clock-tree databases of run 11 (RTL of 45dcf3f), the scripts of commit 9c4a4d8, with
placement parasitics and no SPEF. No routed database existed yet, so none of the checks has run on a SPEF, the
hand-off netlist or a database with fill. check-models and check-pair were not run.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - scan shift, 9 chains
     - stitched netlist
     - PASS, 18,704 of 18,704 flip-flops on their planned chains, 2,393 shift cycles, 586 s
   * - stream twin pins
     - stitched and clock tree
     - PASS, 379 of 379 pins on their planned edge, 113 of 113 twins
   * - SLVT share and utilization
     - clock tree
     - PASS, 1,258 SLVT of 177,402 cells (0.71%), utilization 57.32%
   * - clock insertion and skew, SS
     - clock tree
     - FAIL, insertion up to 402.7 ps at u_weights1/u_macro/clk, skew 96.7 ps, mean 332.3 ps
   * - clock insertion and skew, TT
     - clock tree
     - FAIL, up to 329.8 ps, skew 86.5 ps
   * - clock insertion and skew, FF
     - clock tree
     - FAIL, up to 293.6 ps, skew 83.4 ps

.. code-block:: text

   scan_shift: chain 1: 2327 flops traced, inverted 1, shifted out after 2327 cycles, inverted 1, 0 of 64 bits X ok
   scan_shift: chain 8: 84 flops traced, inverted 0, shifted out after 84 cycles, inverted 0, 0 of 64 bits X ok
   scan_shift: 9 chains, 18704 flops, 2393 shift cycles at 10 ns
   scan_shift: PASS

The clock check's limits are the specification's 350 ps of insertion and 80 ps of skew. The latest sink at every
corner is the clock pin of u_weights1's SRAM, which hangs on a register leaf 58 um from its driver, so the SRAM
hook-up of the clock-tree stage is the first thing to change.

Changes to the scripts
----------------------

The scan shift passed on the stitched netlist before any change, but it was too weak. It now requires every
flip-flop to be on a chain and each chain to hold exactly the flip-flops of build/scan/chain_plan.tsv, and its clock
gate model opens on SE alone. Before that, a gate whose SE was tied low still shifted, because random scan data
kept its functional enable (an OR of many flip-flops) high. Its time limit is one budget of 900 s for compilation
and simulation.

The clock check now uses the flow's M5 clock wire estimate (the kit's default of 51 ohm/um gave 496.1 ps and
142.2 ps of skew on the same database), counts each SRAM clock pin once, and finds the unit clock gates, so a
database without a tree fails it. The checks take their database, netlist, SPEF and chain plan as make variables
(CHECK_DB, CHECK_NETLIST, CHECK_SPEF, CHAIN_PLAN) and no longer rebuild the flow.

Failures on bad inputs
----------------------

Each check was run once on a bad input, made by a scratch script from the same databases, and failed:

.. list-table::
   :header-rows: 1

   * - bad input
     - output
   * - SI pins of two flip-flops of chain 3 swapped
     - ``5 flops on no chain, such as u_intake/original[1][120]$_DFFE_PP_`` FAIL (the old script passed it)
   * - one SI tied to 0
     - ``chain 3 after u_intake/original[1][288]$_DFFE_PP_ reaches nothing`` FAIL
   * - SE of u_gate_intake.u_icg tied to 0
     - chains 2, 3 and 4 ``shifted out after no match, 64 of 64 bits X MISS`` FAIL
   * - a time limit of 5 s
     - ``iverilog ran past the budget of 5 s`` FAIL
   * - str_out_data[5] moved up by 0.144 um
     - ``str_in_data[5] M4 y 284.556 um, str_out_data[5] M4 y 284.700 um``, 112 of 113, FAIL
   * - every third LVT cell swapped to SLVT
     - 55,321 SLVT, 33.33% against 25%, FAIL
   * - twelve BUFx2 ahead of one flip-flop's clock pin, FF
     - ``insertion max 354.1 ps``, skew 143.9 ps, FAIL
   * - the stitched database in the clock check
     - ``979 sinks and clock gates hang on a clock port net, so no tree is built`` FAIL
   * - no database, no netlist
     - ``no database (set CHECK_DB)``, ``no netlist`` FAIL

The bad netlists are 33 MB and are not kept in tests/cases/.
