top-exp-27 and -28: straight AXI4 guides, and free sites around each cell for the detailed router
=================================================================================================

These runs start from top-exp-26 (commit ``9efc7ab`` of main, build on the views of slice-route-7) and take
on the two causes that top-route-6 left open: the W nets that the global router sends round the lower slices,
and the markers in the dense strip above those slices. Every analysis below was run on top-exp-26's databases
with scripts outside the repository; the flow changes are in ``flow/top/port_guides.tcl``,
``flow/top/global_route.tcl`` and ``flow/top/backend.tcl``.

Why the W nets go round
-----------------------

The global router was run again on top-exp-26's tree database, with the stage's own layers and reserves:

.. list-table::
   :header-rows: 1

   * - global route of top-exp-26's tree
     - W nets (of 1,536) on M2 to M6 for more than 20 um below the spine
     - overflow
   * - first pass only (no congestion rounds)
     - 221
     - 26,331 (24,094 horizontal, 17,044 of it at x = 500 to 550 um)
   * - ten congestion rounds, as the stage runs it
     - 427
     - 176 in the router's table
   * - the router's other engine (``-use_cugr``)
     - 278
     - 44,705 nets with overflow; not usable

No router cell along the straight path of a detoured net overflowed. ``axi0_wdata[46]`` is one: its port buffer
stands in the pin's own column (x = 13.5 um), and the first pass took it down on M5 to the spine's edge, west on
M6 to the margin beside ``u_slice2``, down that margin on M5 and back east in the bottom margin to its pin. The
router counts about four M7 tracks in each of its 0.57 um cells over a slice (top-exp-10), and the pins take
every third track outside the strap columns, three a cell: at three quarters of its count, the router's cost for
a cell is already high, and a path round the slice costs it less than the straight one. The detailed router
follows the guides, so such a wire stays long: ``axi0_wdata[357]``, the worst W output of top-exp-26 at
global route (-180.1 ps), runs 45 um east in the bottom margin, up the gap past ``u_slice2`` and 40 um into
the spine.

Where the port buffers stand does not decide it. Of top-exp-26's 1,902 south-edge AXI4 nets with one cell
pin, 543 have the buffer in the pin's own router column and 20% of those went round; 673 stand more than
three columns aside (legalized away from the pin in the dense lane rows, and 224 of them under an M7 strap
column) and 32% of those went round.

The free M7 tracks are there: outside the strap pairs (1.216 um every 5.4 um over the slices) each 0.57 um
column keeps six to nine tracks across the whole slice, and no other net uses M7 over the lower slices
(1,378 nets have M7 guides there, all of them AXI4 port nets).

Straight guides
^^^^^^^^^^^^^^^

The global route stage now rewrites the guides of each south-edge AXI4 net with one cell pin that went round
(a box starting below the spine's edge that runs more than 5 um upright on a layer other than M7, or reaches
more than 20 um aside of the pin's column): the cell pin's stack from M1 to M6 in its own router cell, a jog
on M4 and M6 along that row to the pin's column, and M7 down the column to the pin. The rewritten file is read
back (``read_guides``) after every timing report, since the router's own parasitics are gone once guides are
read, and is what the detailed router gets. On top-exp-26's database this rewrote 753 of 1,920 nets; the
count of W nets that run below the spine on M2 to M6 fell from 437 to 0. The guide reader stops on a net name
with white space (GRT-0236): top-exp-26's tree had 12 such names from the tree stage's fault fixed since, so
its database was renamed first (``clk_slice_pad_...`` nets and the pad buffers).

Markers and cell density
------------------------

top-route-6's marker report after its pass 3 (24,182 listed markers) against top-exp-26's cells in 5 um bins:

.. list-table::
   :header-rows: 1

   * - cell area in the bin
     - bins
     - markers per bin
   * - under 30%
     - 918
     - 4.4 or fewer
   * - 30 to 60%
     - 380
     - 11 to 15
   * - 60 to 70%
     - 98
     - 24
   * - 70 to 80%
     - 67
     - 54
   * - 80 to 90%
     - 52
     - 122
   * - 90 to 100%
     - 38
     - 98
   * - 100% and over
     - 9
     - 265

The 166 bins at 70% or more hold about 16,000 of the listed markers. They stand at y = 140 to 155 um (131 of
them), in the W lanes and above the clamp banks, and their area is lane cells (44%), repeaters (17%), other
logic (14%), the input stages (10%), the tree (5%) and hold cells (3%). The lanes are fenced at a fill of
0.5, and the tree's cells, repair buffers and hold cells added after placement take the bins past 70%.

Legalizing top-exp-26's routed placement again with free sites on each side of every cell (script outside the
repository, same legalizer limits as the flow):

.. list-table::
   :header-rows: 1

   * - free sites each side
     - bins at 70 to 80%
     - 80 to 90%
     - 90% and over
     - cells moved
     - wire length (HPWL)
   * - none (top-exp-26)
     - 67
     - 52
     - 47
     - 
     - 
   * - 1
     - 94
     - 61
     - 14
     - 38,550 (34,646 um)
     - +1%
   * - 2
     - 112
     - 31
     - 2
     - 43,060 (62,891 um, at most 17.6 um)
     - +3%
   * - 3
     - 101
     - 5
     - 0
     - 47,193 (102,280 um, at most 28.9 um)
     - +5%

top-exp-27: two free sites from the global route on, and straight guides
-------------------------------------------------------------------------

top-exp-27 ran the global route stage of branch ``route7`` at commit ``f6514de`` (the free sites were taken out
of the flow again after top-exp-28) on top-exp-26's tree database (names renamed as
above): every cell legalized with two free sites on each side before the route, then the route, the stage's
reports and the straight guides. 4 threads, 584 s.

.. list-table::
   :header-rows: 1

   * - figure at global route
     - top-exp-26
     - top-exp-27
   * - overflow (router's table / congestion report)
     - 176 / 1
     - 348 / 3
   * - setup at SS, worst (after the stage's reroute)
     - -180.1 ps
     - -210.0 ps
   * - clamp enables
     - -112.9 ps (35)
     - -210.0 ps (78)
   * - W outputs (router's own wires, before the straight guides)
     - -180.1 ps (233)
     - -203.4 ps (301)
   * - other
     - -122.1 ps (224)
     - -146.3 ps (253)
   * - compositor inputs
     - -28.4 ps (6)
     - -45.9 ps (23)
   * - hold at FF, worst
     - -29.2 ps
     - -19.5 ps
   * - guides straightened
     - 
     - 788 of 1,920

The spread cost the clamp enables 97 ps: ``u_pwrctl.g_slice[5].clamp_q[0]`` reaches the strobe registers of all
eight lanes of port 2 through a buffer tree that the tree stage's repair sized for the unspread placement, and
the global route stage repairs nothing. top-exp-27 is therefore not routed. The straight guides alone went
onto top-exp-26's database for top-route-8; the spread moves into the tree stage, ahead of its repair, in
top-exp-28.

top-exp-28: free sites from the tree stage on
---------------------------------------------

Branch ``route7pad`` (commit ``912cade`` of ``route7`` and one change): the tree stage legalizes with the same two free sites from its first legalization on, so
its repair sees the spread placement; then the global route stage as in top-exp-27. Run from top-exp-26's
stitched database on 4 threads, at low priority beside top-route-8 (tree stage 765 s, global route 688 s).

.. list-table::
   :header-rows: 1

   * - figure
     - top-exp-26
     - top-exp-27
     - top-exp-28
   * - setup at SS after the tree's repair
     - -47.2 ps
     - (top-exp-26's tree)
     - -75.0 ps
   * - overflow (router's table / congestion report)
     - 176 / 1
     - 348 / 3
     - 468 / 1
   * - clamp enables at global route
     - -112.9 ps (35)
     - -210.0 ps (78)
     - -173.2 ps (58)
   * - compositor inputs
     - -28.4 ps (6)
     - -45.9 ps (23)
     - -87.9 ps (22)
   * - other
     - -122.1 ps (224)
     - -146.3 ps (253)
     - -103.5 ps (223)
   * - W outputs (router's own wires)
     - -180.1 ps (233)
     - -203.4 ps (301)
     - -223.6 ps (298)
   * - hold at FF, worst and total
     - -29.2 ps, -5.18 ns
     - -19.5 ps, -4.38 ns
     - -27.0 ps, -1.40 ns
   * - 5 um bins at 70 / 80 / 90% cell area or more
     - 67 / 52 / 47
     - 112 / 31 / 2
     - 98 / 36 / 2
   * - guides straightened
     - 753 (on its database, for top-route-8)
     - 788
     - 799

With the repair seeing the spread, the clamp enables still lose 60 ps and the compositor inputs 60 ps against
top-exp-26, for the same thinning of the dense bins as top-exp-27. Neither spread is kept: the route went on
with top-exp-26's placement and the straight guides (top-route-8). The strip above the lower slices has to be
thinned where it is planned, in the placement of the lanes and clamp banks, with the repair after it.
