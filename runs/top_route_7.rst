top-route-7 to -9: detailed routes of top-exp-26 and top-exp-30
===============================================================

top-route-7 routed top-exp-26's global-route database unchanged on 10 threads (``DRT_THREADS=10``, commit
``59c8cb1``), so that placement runs could share the machine. It was stopped 22 minutes into its pass 0
(49,639 markers at half of the pass, against 48,448 for top-route-8 at the same point) once the straight
guides were ready, and left no database.

top-route-8 routes the same placement with the straight AXI4 guides of top-exp-27's record: top-exp-26's
global-route database with its 12 white-space names renamed and the guides of 753 of its 1,920 south-edge
AXI4 nets rewritten (``flow/top/port_guides.tcl``, script ``straighten.tcl`` in the build folder), on the
committed detailed-route stage with 14 threads.

.. list-table::
   :header-rows: 1

   * - pass
     - top-route-6 (top-exp-26, router's guides)
     - top-route-8 (top-exp-26, straight AXI4 guides)
   * - 0
     - 86,655 markers, 31.3 minutes
     - 84,858 markers, 34.4 minutes (21 GB)
   * - 1
     - 46,740 markers, 43.4 minutes
     - 45,096 markers, 38.4 minutes
   * - 2
     - 44,502 markers, 24.2 minutes
     - 41,855 markers, 23.7 minutes
   * - 3
     - 25,451 markers, 49.9 minutes
     - 22,857 markers, 43.8 minutes

top-route-8 was stopped as its pass 4 began, once top-exp-30 had shown a placement with far fewer dense bins
(that record): at the pace of top-route-6 it would have needed several more passes of 25 to 50 minutes, and
its placement carries the setup classes of top-exp-26 (clamp enables -112.9 ps and other -122.1 ps at global
route), which an ECO does not recover. It left no database.

The straight guides took 2 to 10% off each pass's markers. The marker map after pass 1 is that of
top-route-6 (34,301 listed markers against 34,813; 27,500 of them at y = 140 to 160 um against 28,118):
the markers are set by the dense strip above the lower slices, not by the AXI4 wires.

top-route-9: detailed route of top-exp-30
-----------------------------------------

top-exp-30's global-route database (W lanes filled by rank at 0.35, straight guides from the stage itself) went
into the committed detailed-route stage on 14 threads (commit ``72e1cdd`` of branch ``route7lanes35``), with
the ECO, final and GDS stages queued behind it by a script in the build folder. It was still running when
this record was written; its end goes into the next record.

.. list-table::
   :header-rows: 1

   * - pass
     - top-route-6 (top-exp-26)
     - top-route-8 (top-exp-26, straight guides)
     - top-route-9 (top-exp-30)
   * - 0
     - 86,655 markers, 31.3 minutes
     - 84,858, 34.4 minutes
     - 69,833, 25.4 minutes
   * - 1
     - 46,740, 43.4 minutes
     - 45,096, 38.4 minutes
     - 34,490, 33.1 minutes
   * - 2
     - 44,502, 24.2 minutes
     - 41,855, 23.7 minutes
     - 32,373, 16.9 minutes
   * - 3
     - 25,451, 49.9 minutes
     - 22,857, 43.8 minutes
     - 18,968, 31.4 minutes

After pass 3 the report lists all 18,968 markers, and they stand in three places:

.. list-table::
   :header-rows: 1

   * - place
     - markers
   * - x = 500 to 550 um, y = 140 to 160 um: port 2's lanes over ``u_slice4``'s out_data pins, next to the gap
       to ``u_slice5`` and under the stream 2 leg
     - 8,042 in the 50 um column
   * - x = 200 to 260 um, y = 160 to 180 um: spine logic pushed above the taller lanes (ring shift registers,
       ``u_axi1``'s control lane, nets of ``u_slice3``'s outputs), bins at 78 to 101% after global route
     - 2,984 in the 20 um bin at (240, 160)
   * - the west corner, x = 0 to 20 um, y = 200 to 220 um (stream 0's band and pins)
     - 2,194
   * - x = 300 to 500 um and 550 to 735 um together
     - about 440

The strip above ``u_slice2`` and ``u_slice3`` (x = 100 to 200 um), which held 8,275 of top-route-6's markers
after its pass 3, holds 1,415. Pass 4 took 16% off (15,911), but the column at x = 500 to 550 um went only
from 8,042 to 7,213, so the route is converging slowly where it is left. The three places are the next
placement's targets.

ECO stage dry run
-----------------

The ECO stage (``flow/top/eco.tcl`` with ``flow/top/eco_sizing.tcl``) gained hold cells by rule and, for the
nets of the cells that it sizes or adds, an incremental global route started after the edits, followed by the
straight AXI4 guides and a detailed route. No routed revised top exists, so it ran as a copy on top-route-8's
input (top-exp-26's global-route database with straight guides) with three differences from the stage:
placement parasitics instead of extraction, the estimate made again before the hold cells, and no detailed
route. 2 threads, beside top-route-8.

.. list-table::
   :header-rows: 1

   * - figure (placement parasitics)
     - before
     - after
   * - setup at SS, worst and total
     - -69.3 ps, -3.05 ns
     - -69.3 ps, -5.58 ns
   * - hold at FF, worst and total
     - -56.7 ps, -23.1 ns
     - -30.7 ps, -0.36 ns
   * - cells swapped to LVT for setup / to RVT for hold
     - 
     - 483 / 243
   * - cells one drive up
     - 
     - 0
   * - hold cells added (two rounds)
     - 
     - 2,283 and 214
   * - nets given new guides
     - 
     - 4,049

What the dry run found in the stage and what was changed:

- The resizer's hold repair (``repair_timing -hold``) and ``insert_buffer`` both stopped with EST-0104
  (inconsistent parasitics state) after the threshold swaps, with the router's incremental mode on or off.
  The hold cells are now added by rule (``eco_hold_buffers``): each endpoint under 4 ps of hold slack at FF
  gets the smallest delay cell that covers the shortfall (HB1 to HB4, 17.8 to 41.4 ps at FF and 37.2 to
  84.8 ps at SS, measured in place of one of top-exp-26's hold cells), unless its setup slack at SS is under
  2.5 times that delay. In the dry run the estimate was made again before this step; whether the stage,
  which reads extracted parasitics and makes no estimate, needs the same is not yet known.
- Reading a path end after an edit crashed the timer (signal 11 in ``sta::Properties::getProperty``): each
  round now reads every endpoint's slacks before it inserts anything.
- The buffer command may rename the cell it is given, so the added cells are found against the cells
  before.
- Hold is left at -30.7 ps: the endpoints left are those without setup room for a cell and output ports.
  Setup total went from -3.05 to -5.58 ns over the whole dry run (the hold swaps and cells against the
  setup swaps; not split further); the worst setup path did not change.
