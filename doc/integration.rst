Edelweissa-PTC integration notes
================================

Edelweissa-PTC (``ptc_top``) is a lossless tile encoder for the display composition path. It takes 8x8
RGBA8888 tiles from three 512-bit compositor streams, codes them in six encoder slices (``ptc_slice``),
and writes the coded tiles and their header bytes to memory through three 512-bit AXI4 write ports. The
slices sit on their own switched rail, ``VDDC``, which the package regulator turns off while the panels
self-refresh. The rest of the block, with the configuration ring and the output clamps, stays on ``VDD``.
The block is built in ASAP7 for a core clock of 1.06 GHz.

These notes give what the chip team needs to place, connect, power and test the block. The behaviour at
the ports and registers is specified in Edelweissa-PTC interface, and the design itself in Edelweissa-PTC
specification. Each figure below names its source: a section of one of those documents, a script of the
repository, or a run recorded in ``runs/``.

Instances
---------

The GPU carries two clusters, so the top is placed twice. Each instance is a complete block with its own
three streams, three AXI4 ports, ring registers, clamps and six slices. Nothing inside one instance
depends on the other.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - may be shared by both instances
     - must be kept per instance or apart
   * - ``clk_core``
     - one source
     - the branch to each instance's pin, since the port budgets count from that instance's own port
       registers (Port budgets)
   * - ``clk_ring``, ring controls
     - ``clk_ring``, ``ring_shift``, ``ring_update`` and ``ring_capture``, with the two rings chained
       through ``ring_out`` and ``ring_in``
     -
   * - ``rst_ring_n``
     - one pin for both
     -
   * - ``rst_core_n``
     - one pin for both when both instances write through one AXI4 interconnect that is reset with them
     - otherwise one pin per instance, asserted together with the reset of that instance's interconnect
   * - base addresses
     -
     - data and header buffers of every stream of both instances, since writes of different ports are
       not ordered against each other
   * - AXI4 IDs
     -
     - ``axiK_awid`` and ``axiK_bid`` are one bit per port, so the interconnect must route each response
       to the port that issued the write
   * - ``VDDC``
     - one regulator output, if both instances enter codec-off before it drops
     - the ``VDDC`` bumps themselves, which lie over each instance's own outline
   * - ``VDD``, ``VSS``
     - the chip's rails
     -
   * - ``test_mode``, ``scan_en``
     - one pin each for both
     - the 29 chains of each instance

With the rings chained, the host drives the first instance's ``ring_in`` and reads the second instance's
``ring_out``. A write then shifts 396 bits, the second instance's word first, bit 0 first, and one
``ring_update`` loads both. A status read strobes ``ring_capture`` once and shifts out 253 bits. The
first 55 are the second instance's status, and bits 198 to 252 are the first instance's. The ring fields are listed in Edelweissa-PTC interface, Configuration
ring. The link from one instance's ``ring_out`` to the other's ``ring_in`` is timed at chip level with
the two timing models.

Each stream writes a frame of T tiles to 256T bytes of data buffer and T bytes, rounded up to 64, of
header buffer, at the bases that the ring held when the frame began. Up to two frames of a stream are in
flight, each with its own bases (specification, Addressing, and interface, Frames and base addresses).

The north-east quarter of each instance's bounding box is cut out for the display engine's output stage.
Every layer is blocked there, and the block has no rows, pins or bumps in it (Edelweissa-PTC
specification, Floorplan).

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - item
     - value
     - source
   * - bounding box
     - 737.424 x 367.200 um
     - specification, Floorplan, Top
   * - cut-out (north-east)
     - from x = 368.667 um and y = 183.600 um to the box edges
     - specification, Floorplan, Top
   * - compositor streams, ``clk_core``, ``rst_core_n``
     - west edge of the spine on M4 and M6, stream 0 in the upper third, stream 2 with the clock and reset
       in the middle third, stream 1 in the lower third
     - specification, Floorplan, Top
   * - AXI4 ports
     - south edge on M7 at every third track, port 0 under ``u_slice2``, port 1 under ``u_slice3``,
       port 2 under ``u_slice4`` and ``u_slice5``; in each port lanes 0 to 3, the control pins, then
       lanes 4 to 7, west to east
     - specification, Floorplan, Top
   * - ring, scan, ``test_mode``, ``clk_ring``, ``rst_ring_n``
     - north edge over ``u_slice0`` and ``u_slice1``
     - specification, Floorplan, Top
   * - routing layers
     - signals M2 to M7, supplies up to M9
     - specification, Floorplan, Top

The abstract blocks every layer that the block uses over its whole outline (``flow/top/views.tcl``), so
the chip's own routing passes around the block.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 17 17 17 34

   * - clock
     - ``func``
     - ``codec_off``
     - ``shift``
     - requirement
   * - ``clk_core``
     - 0.943 ns
     - 0.943 ns
     - 10.0 ns
     - runs during and after reset, because every reset acts on its edges, and during the slice reset
       of the codec-off exit. It may stop while the codec is idle, also while ``VDDC`` is off, and a ring
       update made meanwhile is loaded when it runs again.
   * - ``clk_ring``
     - 5.0 ns
     - 5.0 ns
     - 10.0 ns
     - asynchronous to ``clk_core``, runs during and after ``rst_ring_n``. It may stop between ring
       accesses once the edge after the one that samples ``ring_update`` has passed, if the previous
       transfer had closed by then (interface, Configuration crossing). The reload after a core reset
       waits for it.

The periods and modes are those of Edelweissa-PTC specification, Clocks, resets and modes. The block's
constraints (``constraints/ptc_top.func.sdc``, ``ptc_top.codec_off.sdc``, ``ptc_top.shift.sdc``) hold 30
ps of setup and 10 ps of hold uncertainty and 5% early and late derates on cells and nets, so the chip's
jitter on either clock must fit in the 30 ps. The two clocks meet only in two-flop synchronizers, and
the paths between them are bounded by one ``clk_core`` period without a hold check. Each clock enters
through one pin and is buffered inside the block, and the slices take ``clk_core`` from the top's own
tree.

Resets
------

Both resets are active low and asynchronous at the pin. Each is synchronized in its own domain by two
flip-flops and one register stage, so assertion and release both reach the logic on a clock edge. Every
other flip-flop has a synchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - event
     - edges of the domain's clock
     - what is seen
   * - pin falls
     - second rising edge
     - the domain is in reset, and its ready and valid outputs are low from this edge
   * - pin rises
     - third rising edge
     - the domain leaves reset
   * - first transfer honoured
     - fourth rising edge
     - the transfer sampled at this edge is carried out
   * - slices after ``rst_core_n``
     - one edge after the core
     - each slice's ``rst_n`` is registered in the top

These edges are given in Edelweissa-PTC interface, Resets. The core side of this revision holds the third
stage as one register stage of copies, all loaded from the second flip-flop at the same edge
(``ptc_rst_sync``), so the edge counts do not depend on the number of copies. There is no minimum pulse
length beyond the asynchronous reset pulse width of the synchronizer flip-flops, because the pin clears
them directly. The top testbench pulses ``rst_core_n`` for 4.1 ns and 12.7 ns in mid-traffic
(``+test=core_reset``) and holds ``rst_ring_n`` low for about four ``clk_ring`` cycles in mid-traffic
(``+test=ring_reset``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect (Edelweissa-PTC interface, Resets)
   * - power-on, both pins low
     - Every top register holds a known value by the end of reset. The configuration takes its defaults
       (codec off, streams off, clamps on, slices in reset).
   * - ``rst_core_n`` alone
     - The core and the six slices are reset and all traffic in flight is lost, including an open AXI4
       burst. The ring keeps its registers, and the core reloads them within 24 ``clk_ring`` cycles
       after it leaves reset.
   * - ``rst_ring_n`` alone
     - The ring returns to its defaults. The core keeps its copy of the configuration, the clamp and
       slice reset bits included, and traffic continues.

Because a core reset drops ``awvalid`` and ``wvalid`` in the middle of a burst, ``rst_core_n`` must be
asserted together with the reset of the attached AXI4 interconnect, or only once the status bit
``idle`` has read 1 with the streams closed. The ring reset may be asserted at any time.

Port budgets
------------

Each budget is the part of the clock period that the chip may use outside the block, given as the input
or output delay in the block's constraints. It counts from the mean clock arrival at the block's own port
registers, not from the clock pin. An external register clocked at that mean arrival therefore gets
exactly the budget, and the block keeps the rest of the period less the 30 ps of setup uncertainty. The
port registers must arrive within 47 ps of their mean at every corner, 5% of the period (the sign-off's
clocks check), which top-route-4 missed. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output drives 10 fF in the constraints. Minimum delays are 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 18 28

   * - interface
     - modes
     - budget
     - left in the block
     - source
   * - compositor streams (``cmpK_*``), in and out
     - ``func``, ``codec_off``
     - 380 ps
     - 533 ps
     - Statement of Work, Targets
   * - AXI4 ports (``axiK_*``), in and out
     - ``func``, ``codec_off``
     - 470 ps
     - 443 ps
     - Statement of Work, Targets
   * - ring (``ring_*``), on ``clk_ring``
     - ``func``, ``codec_off``
     - 2.25 ns
     - 2.72 ns
     - Statement of Work, Targets
   * - ``scan_in``, ``scan_out`` bits 27 to 0
     - ``func``, ``codec_off``
     - 190 ps
     - 723 ps
     - ``constraints/ptc_top.func.sdc``
   * - ``scan_in[28]``, ``scan_out[28]``, on ``clk_ring``
     - ``func``, ``codec_off``
     - 1.0 ns
     - 3.97 ns
     - ``constraints/ptc_top.func.sdc``
   * - every port
     - ``shift``
     - 2.0 ns
     - 7.97 ns
     - ``constraints/ptc_top.shift.sdc``
   * - ``rst_core_n``, ``rst_ring_n``
     - all
     - maximum delay of one period of the own clock from the pin, no hold check
     -
     - ``constraints/ptc_top.func.sdc``

The written constraints of each mode (Hand-off views) name the reference registers of every port
explicitly, because they are written from the routed layout.

Inside the top, each slice is timed as a hard macro with budgets of its own: 330 ps on its inputs, 377 ps
on its outputs, and 188.6 ps on ``rst_n`` and ``cfg_enable`` (``signoff/ptc_slice.toml``).

Power sequence for panel self-refresh
-------------------------------------

The configuration ring, the core copy of the configuration and the clamps are on ``VDD`` and keep their
state while ``VDDC`` is off, so no configuration is lost. Every step below is a ring write, and each
waits for the previous one to reach the core. The order is that of Edelweissa-PTC interface, Codec-off
sequence.

A ring write shifts 198 bits and strobes ``ring_update``, 199 ``clk_ring`` cycles or about 1.0 us. The
core copy changes within two ``clk_ring`` cycles after the edge that samples ``ring_update``, and the
transfer closes within 10 (interface, Configuration crossing). The clamp enable copies and each slice's
``rst_n`` are registers loaded from the core copy, so the clamps and the slice reset act at the first
``clk_core`` edge after the load (interface, Concurrent requests, and ``ptc_pwrctl``).
A status read strobes ``ring_capture`` and shifts out 55 bits, 56 ``clk_ring`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - step
     - entry
     - takes
     - source
   * - 1
     - write ``codec_enable`` 0, after the last beat of a frame on every stream
     - one ring write
     - interface, Codec-off sequence
   * - 2
     - read the status until ``idle`` is 1
     - until every tile is coded, written and answered, which depends on the interconnect
     - interface, Status bits
   * - 3
     - write ``clamp_enable`` 1
     - one ring write, clamps on one ``clk_core`` edge after the load
     - interface, Concurrent requests
   * - 4
     - write ``slice_reset`` 1
     - one ring write, each slice's ``rst_n`` low one ``clk_core`` edge after the load and its outputs
       zero from the edge after that
     - interface, Slice reset and enable
   * - 5
     - turn ``VDDC`` off
     - any time, the top testbench holds it off for 400 ``clk_core`` cycles
     - ``tb/ptc_top_tb.sv``, ``run_power_cycle``

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - step
     - exit
     - takes
     - source
   * - 1
     - restore ``VDDC``
     - until the rail is stable, which the regulator reports
     - interface, Codec-off sequence
   * - 2
     - keep ``slice_reset`` at 1 with ``clk_core`` running
     - at least 16 ``clk_core`` cycles, the testbench waits 32
     - interface, Codec-off sequence
   * - 3
     - write ``clamp_enable`` 0
     - one ring write, clamps off one ``clk_core`` edge after the load
     - interface, Concurrent requests
   * - 4
     - write ``slice_reset`` 0
     - one ring write, then 256 ``clk_core`` cycles of header clear with ``in_ready`` low
     - interface, Slice reset and enable
   * - 5
     - write ``codec_enable`` 1
     - one ring write, beats accepted once the clear has finished
     - interface, Codec-off sequence

Steps 3 and 4 of the entry may be one write, and so may steps 3 and 4 of the exit, because the clamps and
the slice reset act at the same edge. The status bit ``idle`` is taken behind the clamps, so it reads 0
from entry step 3 until exit step 3. Every write carries the whole configuration again, bases and stream
enables included, so the write of step 5 also reloads the ring into the core. Entry and exit each take
three ring writes, or two when steps 3 and 4 are combined. Entry adds the status reads, and exit the
rail's settling time and the header clear.

When both instances share one ``VDDC`` regulator, both must finish entry step 4 before the rail drops,
and both run the exit from step 2 once it is stable. While the rail is off the slice outputs are
unknown, and the clamps hold their top side at 0. The power-cycle run (``make test-power-cycle``) forces
every slice output to unknown, and to random values, while the rail is off, and fails when any top output
is unknown after reset. A run that keeps the outputs forced until the clamps have opened must report an
unknown top output. ``make test-acceptance`` runs the same power cycle on the final netlists, and passed
its three runs, the two that must fail included, on top-route-4.

Power intent
------------

``upf/ptc_top.upf`` declares the always-on domain ``PD_TOP`` on ``VDD`` and ``VSS`` and the switched
domain ``PD_SLICES`` (the six slices) on ``VDDC`` and ``VSS``, both at 0.7 V when on. There is no switch
cell and no retention inside the block, since ``VDDC`` is switched outside the chip. The isolation cells
are the AND gates of ``ptc_clamp`` in the always-on logic, clamp value 0, located in the parent. There
is one strategy for each clamp enable copy, ten per slice, and one for the scan outputs of all slices
(specification, Power intent). The slices themselves have no UPF of their own.

Scan and test
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - chains
     - clock
     - top pins
     - scan flip-flops
   * - 4 per slice, 24 in all
     - ``clk_core``
     - ``scan_in[4s+c]``, ``scan_out[4s+c]`` for chain c of slice s
     - 9,820 per slice
   * - 4 in the top's core logic
     - ``clk_core``
     - ``scan_in[27:24]``, ``scan_out[27:24]``
     - 10,134 in the top with the ring chain
   * - 1 in the ring
     - ``clk_ring``
     - ``scan_in[28]``, ``scan_out[28]``
     -

The chains and counts are those of Edelweissa-PTC specification, Scan. The chains are stitched in
placement order, so their lengths are read from the stitched database (``reports/scan_chains.txt`` of
``make slice-stitch`` and ``make top-stitch``). No chain crosses between ``VDD`` and ``VDDC`` or mixes
the two clocks. The flip-flops of the reset synchronizers and the core's reset copies are not on any
chain.

Shift runs both clocks at 10 ns (100 MHz) with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` is a
static pin. At 1 it opens every clamp, so the slice chains reach the top pins whatever the ring holds, and
at 0 the slice scan outputs are clamped. It must be 0 in functional operation and in codec-off, where the
constraints hold both ``scan_en`` and ``test_mode`` at 0. ``scan_en`` also drives the test enable of
every clock gate. The scan shift simulation through every chain is ``make test-scan-flush``.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - supply
     - feeds
     - bumps
   * - ``VDD``
     - top logic, clamps, ring, always on
     - 10, over the spine
   * - ``VDDC``
     - the six slices, switched by the package regulator
     - 32
   * - ``VSS``
     - both
     - 42, on alternate sites

Bumps sit on a 50 um grid with 16 um pads, 14 columns at x = 43.667 + 50i um and 8 rows at
y = 8.6 + 50j um, without the 28 sites over the cut-out, 84 sites in all. VSS takes the sites with i + j
even, and the other 42 are split by count so that ``VDDC`` to ``VDD`` is three to one within one site
(specification, Bumps). ``flow/top/bumps.py`` writes the map and fails when the split is off, and
``flow/top/pdn.tcl`` turns every bump into a feed point on the M9 strap under its pad
(``signoff/ptc_top.sources.toml``). The map is handed over as ``ptc_top.bumps.csv`` (Hand-off views).

M8 and M9 carry all three nets over the whole L. The slices have their own ``VDD`` and ``VSS`` grid up to
M6 with pins on M6, and the top connects each slice's ``VDD`` pin to ``VDDC``. Both rails are at the same
voltage, 0.63 V at SS and 0.7 V at TT.

Static drop must stay within 3% on each rail at 1.25 times the workload power, all six slices coding
15-colour noise tiles back to back, with each ``fakeram7_64x256`` at 2.5 mW and each ``fakeram7_256x32``
at 0.8 mW. Drop scales with current, so the limit at the workload power is 2.4%, shared as 1.9% in the
top (bumps to slice pins) and 0.5% in the slice (pins to cells) (specification, IR drop). The power and
drop recorded so far:

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - figure
     - value
     - source
   * - slice power at TT, workload
     - 43.64 mW, SRAMs at their stated power included
     - slice-route-6, sign-off
   * - whole block at TT, workload
     - 287 mW, with the six slices' own runs
     - top-route-3, sign-off
   * - slice drop at the workload power
     - 0.566% on ``VSS``, 0.544% on ``VDD``, against 0.5%
     - slice-route-6, sign-off
   * - slice drop at the workload power, with the row-end straps
     - 0.386% on ``VSS`` (0.482% at 1.25 times), 0.367% on ``VDD`` (0.459%), at 43.53 mW
     - slice-route-7 database (commit ``64551e0``), ``make ir-slice``
   * - top drop at an estimated power
     - 0.59% on ``VDD``, 1.20% on ``VDDC``, 1.14% on ``VSS``, against 1.9%
     - top-route-4, ``make top-ir`` on the placed top, each slice at 105 mW

These figures rest on the typical-only fakeram7 models and are estimates. ``make ir`` writes the
hand-off drop reports of every rail of both levels from the routed databases. Each report gives the
power, the worst drop and where it occurs, the drop at 1.25 times the power, and, at the top, the sum of
the top's and the slice's drop on ``VDDC`` and ``VSS`` against 3%, with a voltage map of every rail. It
takes the workload power of each instance from the sign-off power run of its level, so sign-off must run
first.

Hand-off views
--------------

``make views`` builds every view of both levels from a clean checkout. It runs the whole flow of the
slice, then that of the top on the slice's views. ``make slice-views`` and ``make top-views`` build one
level each.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - view
     - slice, in ``build/ptc_slice/views/``
     - top, in ``build/ptc_top/views/``
   * - layout
     - ``ptc_slice.gds``
     - ``ptc_top.gds``, with the slice's layout in each slice
   * - abstract
     - ``ptc_slice.lef``
     - ``ptc_top.lef``
   * - timing models
     - ``ptc_slice_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``ptc_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - netlist
     - ``ptc_slice.v``
     - ``ptc_top.v``, with the slices as instances of ``ptc_slice``
   * - parasitics
     - ``ptc_slice_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - ``ptc_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
   * - constraints by mode
     - ``ptc_slice.func.sdc``, ``ptc_slice.shift.sdc``
     - ``ptc_top.func.sdc``, ``ptc_top.codec_off.sdc``, ``ptc_top.shift.sdc``
   * - power intent
     - none, the slice is one domain of the top's
     - ``ptc_top.upf``
   * - bump map
     -
     - ``ptc_top.bumps.csv`` (net, x, y in um)
   * - drop reports (``make ir``)
     - ``build/ptc_slice/ir/``: ``report.txt``, ``VDD.png``, ``VSS.png``
     - ``build/ptc_top/ir/``: ``report.txt``, ``VDD.png``, ``VDDC.png``, ``VSS.png``

The timing models are written by OpenROAD from the routed layout with extracted parasitics, one session a
corner, in the ``func`` mode. SS is 0.63 V and 100 C. ASAP7 has one set of extraction rules, so the three
SPEF files of a level hold the same extraction. The constraints of each mode are the project's own
(``constraints/``), written out again on the routed layout. ``ptc_slice.sdc`` and ``ptc_top.sdc`` are
the ``func`` constraints under their older names.

The fakeram7 SRAMs have no layout in the PDK, so the four SRAMs of each slice are empty cells in both GDS
files and must be replaced by the chip's own memories of the same size and pins. Their timing comes from
typical-only models, which serve every corner.

Open items
----------

The block is not signed off. The slice is (slice-route-7). The last full sign-off of the top
(top-route-4, on an earlier RTL) left setup and hold timing, output budgets, slew, clock skew at the
port registers, routing shorts and DRC open. The revised top has been built to global route only
(top-exp-7), where its clock tree holds setup and hold far from their limits. The items still open, with
their figures, stand in ``signoff/pending`` and in the run records of ``runs/``.
