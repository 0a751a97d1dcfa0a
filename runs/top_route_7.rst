top-route-7 and top-route-8: detailed routes of top-exp-26
=========================================================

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
this record was written; its result goes into the next record.
