Integrating mip_lane
====================

``mip_lane`` is a hard macro on ASAP7, 179.388 um wide and 287.010 um tall (51,486 um2), that scores MIP
candidates for the SoC's encoder at 1.06 GHz. The SoC places eight identical instances abutted in a row. The job
stream enters the first instance on its west edge and each instance passes it on to the next one through the
edge it shares with it. Every instance has its own decision port on its south edge, and its clocks, resets,
control port and scan pins on its north edge. This document gives what the SoC needs to place, connect, time
and verify the row. The behaviour at the ports is in doc/interface.rst.

The figures come from run 35 unless another run is named. Run 35 built the macro with ``make signoff`` in a
clone of commit 379a394 and ran the sign-off command with ``--record`` and the project's checks on it
(runs/35). The macro is not signed off, and the items still open are listed at the end.

Placement and abutment
----------------------

Every instance is placed in R0, with its origin at the lower-left corner of its outline. Instance k of the row
(k = 0 to 7, west to east) sits at x = 179.388 k um, and every instance has the same y. The outline has been fixed
since the RTL freeze, so the pitch does not change with a new netlist.

Nothing is mirrored. Each stream output on the east edge sits on exactly the layer and track of its input twin
on the west edge, so where two instances abut, ``str_out_*`` of the western instance touches ``str_in_*`` of the
eastern one and the connection needs no wire. The project's twin pin check found 113 of 113 stream pins on their
twin's layer and track. The M8 supply straps run from edge to edge and join the same way. No other pin sits on
the east or west edge. The first instance's ``str_in_*`` and the last instance's ``str_out_*`` are the row's stream
ports at the SoC level.

Each instance learns its lane number from ``CTRL.lane``, which software writes through its control port after
every core reset. No pin or strap sets the number.

Pins
----

The positions below follow from the rules of flow/floorplan.tcl. They have not been read back from a delivered
LEF. Coordinates are pin centres in um from the macro's origin, and track numbers count from 0 on the kit's track
grid of each layer (M4 at y = 0.012 + 0.048 n, M5 at x = 0.012 + 0.048 n and M6 at y = 0.016 + 0.064 n). Every
pin is a rectangle at the edge, 0.096 um deep, on one layer.

.. list-table:: West and east edges (x = 0 and x = 179.388)
   :header-rows: 1

   * - pins
     - layer
     - track
     - y of the first and last pin
   * - ``str_in_valid``, ``str_out_valid``
     - M4
     - 5946
     - 285.420
   * - ``str_in_data[k]``, ``str_out_data[k]``, k odd
     - M4
     - 5946 - (k + 1)
     - 285.324 (k = 1) to 280.044 (k = 111)
   * - ``str_in_data[k]``, ``str_out_data[k]``, k even
     - M6
     - 4459 - k
     - 285.392 (k = 0) to 278.352 (k = 110)

The stream pins alternate between M4 and M6 from the top of the band down, two tracks apart on each layer, and
lie between y = 278.352 and 285.420. Inputs are on the west edge and outputs on the east edge.

.. list-table:: North edge (y = 287.010), all on M5, four tracks apart within a group
   :header-rows: 1

   * - pins, west to east
     - tracks
     - x
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[0..11]``, ``cfg_wdata[0..31]``, ``cfg_ack``, ``cfg_rdata[0..31]``
     - 1471 to 1783
     - 70.620 to 85.596
   * - ``cfg_rst_n``, ``cfg_clk``
     - 1825, 1829
     - 87.612, 87.804
   * - ``core_clk``
     - 1868
     - 89.676
   * - ``core_rst_n``
     - 1910
     - 91.692
   * - ``scan_en``, ``scan_in[0..8]``, ``scan_out[0..8]``
     - 1954 to 2026
     - 93.804 to 97.260

.. list-table:: South edge (y = 0), all on M5, four tracks apart
   :header-rows: 1

   * - pins, west to east
     - tracks
     - x
   * - ``dec_cost[0..26]``, ``dec_mode[0..4]``, ``dec_tag[0..7]``, ``dec_valid``, ``dec_credit``, ``dec_abort``,
       ``dec_abort_tag[0..7]``
     - 1768 to 1968
     - 84.876 to 94.476

Within a group the pins follow the listed order, one every 0.192 um. For example ``cfg_addr[0]`` is on track 1479
at x = 71.004, and ``dec_valid`` on track 1928 at x = 92.556.

Every pin but the two clocks connects to a port buffer that the floorplan fixes next to it inside the macro.
The supply pins are the M8 and M9 straps (see Power).

Clocks
------

``core_clk`` enters at the middle of the north edge and ``cfg_clk`` about 1.9 um west of it. The SoC balances its
``core_clk`` tree to the macro's clock pin with the insertion delays below. They are the latest clock arrival at
a register inside the macro, measured by the project's clock check on the routed and extracted database.

.. list-table:: ``core_clk`` inside the macro, run 35
   :header-rows: 1

   * - corner
     - largest insertion (ps)
     - mean insertion (ps)
     - skew (ps)
   * - SS
     - 345.4
     - 306.4
     - 124.0
   * - TT
     - 284.5
     - 248.4
     - 100.3
   * - FF
     - 258.6
     - 219.3
     - 93.0

The skew counts the SRAM clock pins, which the flow clocks ahead of the registers on purpose, and is over the
specification's 80 ps (see Open items). The earliest sink at SS is the clock pin of the CTU store SRAM (u_ctu/u_macro/clk) at 221.4 ps. The insertion of ``cfg_clk`` has
not been measured. The ``core_clk`` pin drives the trunk of the macro's tree, and the SDC models the SoC's
driver of every input, the clocks too, as a BUFx4.

The Liberty models are written with the tree propagated, and the port budgets below are referenced to the
register nearest the mean ``core_clk`` arrival. The stream path between two neighbours depends on their clock
pins arriving together. The project's pair check times two abutted instances with both clock pins on one net,
each lane with its own extracted parasitics. On run 35 it found 388.5 ps of flat setup slack with 5% OCV,
and the models read at most 7.8 ps more than flat timing, at ``u_a/str_out_data[38]`` (limit 10 ps). Skew between the
``core_clk`` pins of neighbouring instances comes out of the flat slack. The pair check times setup only. Hold
across the abutting edges has not been timed on a pair, and each instance's sign-off checks it against a minimum
external delay of 0.

Port budgets and constraints
----------------------------

The constraints are in constraints/. ``mip_lane_func.sdc`` and ``mip_lane_shift.sdc`` each set the mode, the
periods and the scan budget and then read ``mip_lane_common.sdc``. The budgets are the time that the SoC may take
outside the macro, as external input and output delay on the port.

.. list-table:: Budgets outside the macro in mode ``func``
   :header-rows: 1

   * - ports
     - clock
     - external delay, max (ps)
     - inside the macro (ps)
   * - ``str_in_*``, ``str_out_*``
     - ``core_clk``, 943 ps
     - 613
     - 330
   * - ``dec_*``
     - ``core_clk``, 943 ps
     - 615
     - 300
   * - ``cfg_*`` except the clock and reset
     - ``cfg_clk``, 4 ns
     - 1,800
     - over 2,000
   * - ``scan_in[0..7]``, ``scan_out[0..7]``
     - ``core_clk``
     - 613
     -
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``cfg_clk``
     - 1,800
     -

Every minimum external delay is 0. The stream figure is set by abutment. A neighbour's east half and this
instance's west half form one register-to-register path of 943 - 28 = 915 ps, and each half must fit 330 ps, so
943 - 330 = 613 ps stands outside each half. The inside figure for ``dec_*`` is what remains after the external
delay and 28 ps of uncertainty.

In mode ``shift`` both clocks have a 10 ns period, ``scan_en`` is held high, and every port has 1,800 ps outside.
Both modes use 28 ps of setup and 8 ps of hold uncertainty, 5% OCV on cells and nets (10% on the SRAMs), a BUFx4
driver on every input and 4 fF on every output.

The constraints hold these exceptions, which the SoC's own constraints must keep:

* ``scan_en`` is held by case analysis, 0 in ``func`` and 1 in ``shift``, because it opens every unit clock gate.
* ``core_rst_n`` and ``cfg_rst_n`` have no hold check and a maximum delay of one period of their clock to the
  first synchronizer stage.
* Paths between ``core_clk`` and ``cfg_clk`` have no hold check and a maximum delay of one core period, because
  the control port crosses through a four-phase handshake with two-flop synchronizers.

The port budgets call ``at_mean_arrival`` from the sign-off installation (``/opt/signoff/sdc.tcl``), so the
files in constraints/ can only be read where that file exists. The ``mip_lane.sdc`` among the views is the
``func`` mode as the flow read it, written out by OpenROAD.

Resets
------

Each clock domain has its own active-low reset input, ``core_rst_n`` and ``cfg_rst_n``. Either may be asserted
and released at any time, asynchronously to both clocks. ``core_rst_n`` must stay low for at least three
``core_clk`` cycles and ``cfg_rst_n`` for at least three ``cfg_clk`` cycles, with both clocks running. Inside, each
passes a two-flop synchronizer and then resets the flip-flops synchronously. The configuration reset also reaches
the core domain through a synchronizer of its own, where it cancels a control access not yet performed.

Both clocks must run while a reset is low, because the reset is synchronous and every unit clock gate is held
open during it. The project's reset check holds both resets low for five ``cfg_clk`` cycles with both clocks
running and releases them together. Icarus 13 cannot compile the packed arrays that the RTL indexes by a
variable, so the check simulates the RTL after Yosys has flattened it into plain Verilog, in which an ``if`` on an
unknown condition merges both branches instead of taking the ``else``. No control output was unknown after the
reset on the hand-off RTL in run 35's check. A shorter reset has not been checked.

Stream beats, credits and aborts sampled at the first three ``core_clk`` edges after ``core_rst_n`` rises may be
lost, so the SoC sends them from the fourth edge on. A core reset sets CTRL, STATUS, LAMBDA, RATE and SLOT_RESULT to
0 but keeps the weight, neighbour and candidate memories. Both resets low together for at least three ``core_clk``
cycles, as at power-up, also reset the CTU store's word map, which the lane needs once after power-up, so the SoC
writes every CTU word again after that. A bring-up order that the interface allows is this:

#. Start both clocks and hold both resets low.
#. Release the resets and wait four edges of each clock.
#. Load the weights, LAMBDA and RATE through the control port. These writes are idle-only, and after a reset no
   job is held.
#. Write CTRL with the instance's lane number and enable set.
#. Return result credits on ``dec_credit``. The count starts at zero after a core reset, and a result is
   presented only while the lane holds a credit.

After a later core reset alone, software writes CTRL, LAMBDA and RATE again. The weights survive it.

Scan
----

With ``scan_en`` high the flip-flops form nine chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 hold
``core_clk`` flip-flops and chain 8 holds the ``cfg_clk`` flip-flops, so no chain mixes the domains and no lockup
latch is needed. Every unit clock gate is open while ``scan_en`` is high. In shift mode the tester drives both
clocks at 100 MHz.

.. list-table:: Scan, run 35
   :header-rows: 1

   * - figure
     - value
   * - chains
     - 9
   * - scan flip-flops
     - 18,298
   * - flip-flops in a chain
     - 2,277 or 2,276 in chains 0 to 7, 86 in chain 8
   * - shift cycles in the project's scan check
     - 2,342 at 10 ns, the longest chain and 65 more

The project's scan check shifted through every chain of the views' netlist. The chains are stitched after
placement, so the order is written by the flow (the chain plan in build/scan/chain_plan.tsv and the stitched
netlist). No scan description file is among the views. ``scan_en`` must be low in functional use.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The macro's grid ends in straps on M8 and M9, which are its supply pins.

.. list-table:: Grid (flow/pdn.tcl)
   :header-rows: 1

   * - layer
     - direction
     - straps
     - role
   * - M9
     - vertical
     - a VDD and a VSS strap, 1.6 um wide and 1.6 um apart, every 16 um
     - supply pins, where the SoC's grid lands
   * - M8
     - horizontal
     - a VDD and a VSS strap, 1.6 um wide and 1.6 um apart, every 16 um, edge to edge
     - supply pins, joined across abutted instances
   * - M7
     - vertical
     - a VDD and a VSS strap, 0.544 um wide and 0.544 um apart, every 32 um
     - stack between M6 and M8
   * - M5, M6
     - vertical, horizontal
     - straps every 5.4 um
     - core grid
   * - M1, M2
     - horizontal
     - rails on every row
     - cell supply

The SRAMs take their supply from M4 rails crossed by the core's M5 straps. The specification allows a static IR
drop of 2% per rail inside the macro, with 2 mW for each SRAM. On run 35 the sign-off command's ir check found
at most 1.58% on either rail, static and with the supply ideal at the M9 pins. The SoC's grid down to
M9 has its own share of the drop, and the two add. The power check gave 40.94 mW for one instance, of which the
SRAMs' share is their stated figures and an estimate.

Routing over the macro
----------------------

Signals inside the macro use M1 to M6. Above them the grid puts only its M7 strap pairs, one every 32 um, and
leaves the rest of M7 to the SoC for routes across the row. There are 12 straps, vertical and 0.544 um wide,
between x = 8.808 and 170.44 um and from y = 1.449 to 282.921 um.

``write_abstract_lef -bloat_occupied_layers`` obstructs every layer that holds a shape over the whole outline,
and the flow cuts the LEF's M7 obstruction back to the 12 straps. Run 35's LEF leaves 49,651.2 of 51,486.1 um2 (96.44%) of M7 free,
as read by scripts/reports/lef_free_area.py.

Views
-----

``make views`` writes the views of the ECO's database into build/views, each Liberty corner in an OpenROAD session
of its own. ``make eco`` writes the GDS.

.. list-table::
   :header-rows: 1

   * - use
     - file
     - notes
   * - setup at SS, TT and FF
     - ``mip_lane_SS.lib``, ``mip_lane_TT.lib``, ``mip_lane_FF.lib``
     - ``read_liberty -max``. Clock-to-output arcs hold late delays. Written without input drivers, in mode
       ``func``.
   * - hold at SS, TT and FF
     - ``mip_lane_SS_early.lib``, ``mip_lane_TT_early.lib``, ``mip_lane_FF_early.lib``
     - ``read_liberty -min``. The same models with early clock-to-output arcs.
   * - flat timing and extraction
     - ``mip_lane_SS.spef``, ``mip_lane_TT.spef``, ``mip_lane_FF.spef``
     - The kit has one set of extraction rules, so the three files are alike.
   * - gate-level simulation, equivalence, flat timing
     - ``mip_lane.v``
     - Without fill and taps, with the scan chains and the clock gate copies.
   * - placement and routing
     - ``mip_lane.lef``
     - Supply pins on M8 and M9. Obstructs every occupied layer, on M7 only the straps.
   * - layout merge
     - build/eco/mip_lane.gds
     - The SRAMs have no layout in the kit and stay empty cells.
   * - constraints, mode ``func``
     - ``mip_lane.sdc``
     - Written out by OpenROAD as the flow read it.
   * - constraints, mode ``shift``
     - constraints/mip_lane_shift.sdc with mip_lane_common.sdc
     - Not among the views. Needs the sign-off installation's sdc.tcl.

A Liberty arc holds one delay table, so each corner is read as a pair, for example ``read_liberty -max
mip_lane_SS.lib`` and ``read_liberty -min mip_lane_SS_early.lib``. With the late model alone, output hold was up to
26 ps optimistic (runs/17). Shift mode has no model, so the scan ports can only be timed at the SoC with the netlist
and SPEF. On run 35 the project's model check compared the models with flat extracted timing at 750 port checks per
corner, and the largest difference was 0.6 ps.

For gate-level simulation the netlist needs the kit's cell models and the SRAM models. The kit has none for
fakeram7_128x64 and fakeram7_64x256, and sim/ holds the project's own. The kit's models of fakeram_256x128 and
fakeram_256x64 OR a write into the old word, so the project's checks use a copy with a plain write. The
sign-off testbench passed 24 of 24 runs on the synthesized and the final netlists of run 35.

Estimates
---------

The kit's SRAM views exist at the typical corner only. The SS and FF timing of the SRAMs is the TT view under a
10% derate, so every figure that rests on them is an estimate. These are:

* setup and hold of the paths to and from the six SRAMs at SS and FF, in the block's sign-off and in any flat
  timing of the netlist
* the SRAM clock lead and the skew that it gives
* the SRAMs' share of the power (2 mW each, their stated figure) and so the IR drop

Every port is registered inside the macro, so no SRAM arc lies on a path through a port, and the Liberty models'
port arcs do not rest on the SRAM views.

Open items
----------

signoff/pending lists the sign-off's remaining misses on run 35, and these items remain:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - hold at FF, both modes
     - -0.9 ps at 1 of 37,226 endpoints, u_control.store_operation to u_control.store_read_valid
   * - clock skew, project check
     - 124.0 ps at SS, 100.3 ps at TT, 93.0 ps at FF against 80 ps

Setup is met at every corner in both modes on run 35, +10.1 ps at SS, the stream outputs included, and hold is met
at TT and SS. Clock insertion is within 350 ps at every corner, and every pin is within the 0.32 ns slew limit.
