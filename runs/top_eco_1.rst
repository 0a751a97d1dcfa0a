top-eco-1: an ECO on top-route-12 that reroutes only its changed nets
=====================================================================

top-route-12 left setup at -44.4 ps, clock pin slew at 60.09 ps on two clk_ring pins, and hold at -25.8 ps on 9
endpoints of port 2's AXI4 inputs. This run reads the causes from top-route-12's routed database and tries an
ECO after the ECO stage's threshold swaps, with changes that need new wires, rerouting only the changed nets
(``flow/top/eco_route.tcl`` and ``eco_route_detail.tcl``, ``make top-eco-route``). The ECO routed, but its
delay cells cost port 2's write-address registers up to 110 ps of setup, so the stage is kept out of the build.

Causes
------

Clock pin slew. ``config_hold[133]`` and ``config_hold[134]`` hang on ``clknet_leaf_47_clk_ring``, whose
driver (BUFx8, LVT) stands 77 um away beside its eight other registers. Their pins read 60.09 ps at TT, the
other eight 31 to 33 ps. Another leaf buffer under the same parent net, ``clkbuf_leaf_46_clk_ring``, stands 3
um from them. Of the register clock pins more than 40 um from their leaf buffer, one more
(``u_ring.shift_q[74]``, 46 um) has a nearer leaf and four have none.

Hold at port 2's inputs. The path from ``axi2_awready`` into ``u_axi2.ahead_q[0]`` at FF, with the setup slack
at SS of each pin::

   input31756/Y (port buffer)                     hold -25.5 ps   setup   3.3 ps
   u_awready_select/A1                            hold -25.5 ps   setup 165.3 ps
   u_awready_select/Y, u_axi2.ahead_q[0]/D        hold -25.5 ps   setup  39.1 ps

The global route stage's rule refused a delay cell at the register's D pin, whose setup slack comes from other
paths, while the select's input from the port had 165 ps of its own. ``ahead_q[1]``, ``ahead_q[2]`` and
``axi2_wvalid`` are the same.

Setup. The failing endpoints are the stream 2 leg's registers (``in_ready``, ``full_q``, ``read_q``, from
``slice_enable[5]`` through ``u_slice5``'s ``in_ready``) and port 2's lane clock-gate enables (from
``u_axi2.kind_q[3]`` and ``u_slice5``'s ``out_valid``). In sign-off's worst path ``slice_enable[5]`` is clocked
at 811.7 ps behind two balance buffers and the leg's ``in_ready`` at 663.6 ps. The lane enables and ``in_ready``
have 420 to 500 ps of setup slack at their outputs and 59 to 175 ps of hold slack at their data pins, so a later
clock there costs nothing.

The earlier ECO reroute. With every net's guides in the database, the router's track assignment placed 331,247
vertical wires, as many as the full route, and started over on the whole top (top-route-10: over four million
markers). With guides on the changed nets only, it placed a few hundred, and its first two passes (the
router's incremental mode, which leaves routed nets alone) took 14 and 15 minutes each, the later ones under a
minute.

What the ECO does
-----------------

On the ECO stage's database, with the route's extracted parasitics:

- register clock pins more than 40 um from their leaf buffer move to the nearest other leaf buffer under the
  same parent (3 pins, 4 clock nets);
- a register that misses setup at SS takes a clock buffer (BUFx2, LVT) in front of its clock pin, one a round
  for up to three rounds, while its outputs keep at least the setup slack that its input gets and its data pin
  keeps 20 ps of hold at FF over the buffer's delay; registers whose fan-in or fan-out reaches a top port are
  left out (35 buffers). In place, each buffer delayed the clock by 22 to 32 ps at SS and 9 to 14 ps at FF, and
  gained 13 to 15 ps of setup;
- hold cells to 4 ps at FF (AXI4 inputs 14 ps), in front of the endpoint or of the first cell input further up
  the hold path whose own setup slack is 2.5 times the cell's delay, on nets of up to 20 pins; scan enables are
  left out, since every mode holds them constant (51 cells);
- the cells go in under an incremental global route, are legalized with every other cell locked, every
  unchanged net loses its guides, and the detailed route runs to pass 12 in a session of its own.

Two faults were found and fixed on the way. Nets made before the incremental global route started got no guides,
so the first complete route left the 86 new cells' output nets open (caught by ``design_is_routed``). A route
that stopped on a pin without access point (DRT-1231) left its partial wiring in the session, so that the next
attempt started from 753 markers at 10% of its first pass against 167; each attempt now runs in its own
session. Three scan-enable pins far from any change (``u_axi0.nonzero_q[13]``,
``u_axi1.g_lane[2].g_entry[2].data_n_q[63]``, ``u_axi1.g_lane[1].g_entry[1].data_n_q[20]``) had no access point
in the ECO's sessions, though the database holds one for each from the route; each cost an attempt, and the
fourth routed. Drive-strength sizing was taken out: with the 15 sized drivers' nets in the reroute, the first
pass stood at 1,164 markers at 60% of the die against 586 without them.

Result
------

The stage ran in 5,246 s (``make top-eco-route`` on top-route-12's build up to the ECO stage, with the scripts of
commit ``9eb24e1``, which differ from those run only in comments), then the final stage, with its input switched
to the ECO's database for this run only, and its timing reports:

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-12
     - top-eco-1
   * - setup at SS, before the route (changed nets without parasitics)
     - -44.4 ps
     - -37.6 ps (-0.26 ns)
   * - hold at FF, before the route
     - -25.5 ps
     - +4.0 ps
   * - router's markers after pass 12
     - 406
     - 425 (19 new: 12 at x = 500 to 550 um, y = 100 to 150 um, 4 at x = 400 to 450 um); the 392 in the
       west strip unchanged
   * - final, setup at SS (flow's report)
     - -44.4 ps
     - -63.9 ps (-0.79 ns), ``axi2_awready`` into ``u_axi2.aw_read_q[1]``
   * - final, hold at FF (flow's report)
     - -25.5 ps
     - +1.2 ps

Hold is met, but setup fell by 110 ps on port 2's write-address registers. The worst path runs from
``axi2_awready`` through its port buffer and ``u_axi2.u_awready_n`` (INVx1, 11 loads, 140 ps of slew) into the
select, the global route stage's HB2 cell and this ECO's HB1 cell, into ``aw_read_q[1]``, which had 46.5 ps of
setup when the cell was chosen. The guard read setup on the route's extracted parasitics, which no longer describe a net once the ECO
gives it a new pin, so the slack that it saw left out the new wires and the rerouted ones. That is the
reading of the figures; the timer's handling of those nets was not traced.

``signoff run signoff/ptc_top.toml --only slack,clocks,electrical`` on that final database (1,398 s for slack
and electrical; its own output folder):

.. list-table::
   :header-rows: 1

   * - item
     - top-route-12
     - top-eco-1
   * - setup at SS, func and codec_off
     - -44.4 ps (35 endpoints), -30.2 ps
     - -63.9 ps in both (39 and 29 endpoints, -0.77 and -0.66 ns), ``axi2_awready`` into ``u_axi2.aw_read_q[1]``
   * - output setup at SS
     - -16.8 ps at ``axi0_awid``
     - -15.5 ps at ``axi0_awid``
   * - hold at SS, TT and FF, every mode
     - -14.8 ps at TT, -25.8 ps at FF (9 endpoints)
     - met in every mode and corner (FF +1.2 ps)
   * - slew over 0.32 ns at SS, TT, FF
     - 42, 13, 17 pins, worst 0.353 ns
     - 42, 13, 17 pins, worst 0.353 ns (unchanged: the ECO sizes nothing)

The clocks check had not finished when this record was written (it took 5,414 s inside top-route-12's full
sign-off), so port register skew and clock pin slew on this layout are not known from sign-off. In an OpenSTA
session on the final database with its typical parasitics, the moved clock pins of ``config_hold[133]`` and
``config_hold[134]`` read 15.6 ps of slew at TT, against 60.09 ps on top-route-12.

``make check-flat-timing`` on the final netlists of this layout failed: setup -64.6 ps at SS (the same
path), hold met at SS and FF (+0.8 ps at FF), and slice port skew over 47 ps at port groups of five slices,
worst +89.3 ps at ``u_slice5``'s ``out_kind[0]`` and +81.5 ps at ``u_slice4``'s (top-route-12: -68.3 ps at
``u_slice5``'s ``out_ready``). The clock buffers delay top registers that capture from those slice outputs, so
the ECO's skew rule must also hold the slice port skew, which its session does not see.

Not run on this layout: the full sign-off, ``make signoff``, the DRC and LVS checks. The ECO stays out of the
build until its guard reads setup with wire estimates for the changed nets (global-route parasitics of those
nets, or a margin for the new wire) and the cells no longer stack on one path across rounds.
