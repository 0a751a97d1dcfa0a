Design review
=============

The architecture plan was worked through with concrete cases before design work began: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. Each finding below has a failing case, and the plan was fixed for every
one. The refinement of the plan (frame bits, reset timing, clamp rules, staging read phase and the
latency budget) was then checked in the same way, with the results in the second table.

The coverage column names the testbench run (by its plusargs), the make target or the check that covers
the fix. A status of passed means that the run has been carried out on the current RTL and passed. Both
testbenches pass every run on the current RTL under the sign-off command's lock, design, bench, coverage
and mutant checks. The slice runs cover 99.7% of lines and branches and catch 29 of 30 mutants and 18 of
20 in control logic, and the top runs cover every line and branch and catch 27 of 30 and 17 of 20. A run
marked planned has not been carried out yet.

The changes made while the RTL was written (output FIFO depth, palette store contents, header write-back
without clearing, markers riding on a tile's last row pair, the buffering at the top's ports and the
one-hot head-row select of the row FIFO, all in Edelweissa-PTC specification) were then worked through in
the same way against the RTL, with the results in the third table. One of its findings is open. Where no
testbench run reaches a failing case, the table describes the directed slice run that shows it.

After the first full pass, the top's structure was revised for timing closure (reset and clamp-enable
copies, input stage and W buffer as entries with pointers, lane-ordered AXI4 pins, a new clock trunk),
and the revision was worked through with concrete cases. Its findings are in the fourth table. Three of
the changes made while the RTL was written (the index map in the palette store, the ten-word output FIFO
and the port buffers of the top) were then reviewed on their own against the statement of work and the
specification, with the RTL and testbenches at hand, in cycle-level cases and scratch simulations. Its
findings are in the fifth table.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 23 25 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - AXI4 has no write interleaving. If a register only pairs 256-bit words into beats, a raw tile's
       4-beat burst holds W for 7 cycles, and two slices move two raw tiles in 14 cycles instead of 8.
       Palette tiles of 6 or 7 sectors miss the rate as well.
     - serious
     - An output FIFO in the slice, 10 words as built, pairs words into beats and presents a whole burst
       on consecutive cycles. The top arbitrates whole bursts.
     - slice testbench, ``+test=raw``, ``+test=pal7`` and ``+test=pal6`` (tile interval), top
       testbench, ``+test=raw`` (raw rate at the AXI4 ports, stated in Edelweissa-PTC specification,
       Rate)
     - passed
   * - R2
     - With a 512-to-256 gearbox holding one beat, a slice takes a tile's 8 rows one a cycle while the
       stream delivers them in 4 cycles, so a stream runs at 0.4 to 0.67 beats a cycle.
     - serious
     - The slice accepts whole beats into a row FIFO of 6 rows, inside the switched domain.
     - slice and top testbenches, ``+test=workload``, the top with all three streams at one beat a
       cycle (``tile_interval_ratio`` at most 1 at both levels)
     - passed
   * - R3
     - Header lines shared a 256-bit ``out_*`` with tile words. Raw tiles fill such a port every cycle,
       so each header line delays all later words by a cycle and the latency passes 20 cycles near tile
       224.
     - serious
     - ``out_*`` carries 512-bit beats, so a raw tile uses 4 of its 8 cycles and header lines add no
       backlog.
     - slice testbench, ``+test=raw`` (320 raw tiles back to back, every tile's latency checked
       against the limit)
     - passed
   * - R4
     - For P of 5, 6 or 7 no tile can take 64/P cycles, because a cycle's pixels cannot span two tiles.
     - minor
     - P is 4 or 8, and 8 is used.
     - slice testbench, ``+test=workload`` (prints P, rate checked against 64/P)
     - passed
   * - R5
     - A ring reset alone returned ``clamp_enable`` and ``slice_reset`` to their defaults, which crossed
       as levels, so every slice was clamped and reset in mid-traffic and an accepted AXI4 burst lost
       its last beats. A reset update toggle could also look like an update.
     - serious
     - Every ring value, ``clamp_enable`` and ``slice_reset`` included, crosses to the core through a
       four-phase request and acknowledge, and the core loads on a rising request only.
     - top testbench, ``+test=ring_reset`` (reset in mid-traffic, bursts complete, core configuration
       unchanged, ring access in the first cycle after the reset), on the RTL and, through sign-off's
       gatesim check, on the top's final netlist of run top-route-2
     - passed
   * - R6
     - After a core reset alone the configuration reloaded only after an odd number of ring updates,
       because the toggle and its copy both reset to 0, so the streams stayed not ready.
     - serious
     - When the core leaves reset it requests a reload, and the ring answers with an ordinary transfer of
       its update registers.
     - top testbench, ``+test=core_reset`` (two updates, then a core reset in mid-traffic, a beat offered
       in the first cycle after the reset), on the RTL and, through sign-off's gatesim check, on the top's
       final netlist of run top-route-2
     - passed
   * - R7
     - Slice scan outputs were either clamped by an enable that is itself shifted as scan data, so every
       slice chain read 0 at the top pin, or left unclamped, so top scan outputs were unknown in the
       power-cycle simulation.
     - serious
     - Every slice output, scan outputs included, is clamped, and the clamp enable is forced off while
       ``test_mode`` is 1.
     - top testbench, ``+test=power_cycle``, the power-cycle simulation of the RTL
       (``make test-power-cycle``, which also checks that a run fails when the clamps open while the
       slice outputs are still unknown), the scan shift simulation through all 29 chains of the final
       netlists of runs slice-route-4 and top-route-2 (``make test-scan-flush``), and the acceptance
       simulation of the same netlists (``make test-acceptance``), whose run with the clamps bypassed fails
     - passed
   * - R8
     - At P = 4 the packer's re-reads of a raw tile waited on ingress writes in every other bank slot, so
       the last word came 22 cycles after the last row.
     - serious
     - Packer reads have priority over staging writes, and rows wait in the row FIFO.
     - slice testbench, ``+test=raw`` at P = 8
     - passed
   * - R9
     - A base-address update in mid-frame sent the data of tiles 64 to 100 to the old buffer and their
       header line to the new one.
     - minor
     - Base addresses of a stream take effect at its next frame boundary.
     - top testbench, ``+test=base_update``
     - passed
   * - R10
     - Bumps split by region (``VDD`` over the spine, ``VDDC`` over the slices) give about 21 ``VDDC`` to
       10 ``VDD``, because the spine and margins are a third of the L.
     - serious
     - The split is made by count. ``VDD`` takes a quarter of the non-VSS sites, all over the spine, and
       ``VDDC`` the rest.
     - bump split check, which prints the counts and fails unless ``VDDC`` to ``VDD`` is three to one
       within one site: passes on the top floorplan and rejects a spine too thin for the ``VDD`` sites
       (``make test-bumps-bad``)
     - passed
   * - R11
     - The top's estimate of 17,000 cells left out the buffering that full rate needs (about 15,000
       more flip-flops and multiplexers) and would exceed the size ceiling.
     - serious
     - The row FIFO and the output FIFO sit in the slice, where they lose their leakage when the rail is
       off. The top was to stay near 16,000 cells, and the slice was estimated at 33,000 at P = 8.
     - cell counts per unit at the first synthesis (Edelweissa-PTC specification, Size) and the sign-off
       size check at both levels
     - counted, size check planned. The top exceeds its ceiling.

Refinement
----------

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 23 25 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - A base-address change sends tiles or headers of one frame to the other frame's buffer, because
       ``out_*`` carries no frame and each stream has one base pair.
     - serious
     - The slice carries a frame bit from ``in_frame`` to ``out_frame``. Each stream keeps two base pairs
       selected by it, loads one at a frame's first beat and holds a new frame while its pair is in use.
     - top testbench, ``+test=base_update``, ``+test=mix`` and ``+test=stalls`` (two base pairs)
     - passed
   * - S2
     - A ring reset can load a partly reset configuration into the running core, because routing skew on
       asynchronously asserted resets reaches synchronous-reset flip-flops at different edges.
     - serious
     - The reset synchronizer's output is registered once more in a flip-flop without asynchronous
       reset, which drives every synchronous reset of the domain, so assertion is timed to the clock.
     - top testbench, ``+test=ring_reset``, and sign-off timing of the reset nets
     - testbench passed, timing planned
   * - S3
     - Released clamps pass unknown slice values to top outputs and always-on flip-flops: SRAM-fed
       flip-flops last in a scan chain, and unwritten half beats.
     - serious
     - Slice scan outputs are clamped whenever ``test_mode`` is 0. ``out_data`` is zero on the unused
       half of a half beat and while ``out_valid`` is low.
     - top testbench, ``+test=power_cycle``, the power-cycle simulation of the RTL
       (``make test-power-cycle``), and the acceptance netlist simulation
     - RTL runs passed, netlist simulation planned
   * - S4
     - Staging bank conflicts repeat on every raw tile when packer reads start an odd number of cycles
       after the last row, giving 9 cycles a tile.
     - serious
     - Packer reads start an even number of cycles after the tile's last row leaves the row FIFO, so reads
       and writes use opposite banks.
     - slice testbench, ``+test=raw`` (measures 8 cycles a tile)
     - passed
   * - S5
     - The latency budget left out the row FIFO, and P = 4 cannot meet 20 cycles.
     - serious
     - P stays at 8. The budget counts from the last beat's acceptance at the port, including 5 cycles in
       the row FIFO (Edelweissa-PTC specification, Latency).
     - slice testbench, ``+test=raw``, ``+test=pal7``, ``+test=pal6``, ``+test=mix`` and
       ``+test=frames`` (every tile's latency checked against the limit)
     - passed

RTL changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 23 25 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - A 7-sector palette tile takes 8 words of the output FIFO, and its burst can wait for the third
       word of its last row while the next tile, 8 cycles behind, reserves one word for its row 0 and
       two for its row 1. With 8 words the next tile's staging reads stall, and the pal7, pal6 and mix
       runs exceed the latency limit (21 cycles).
     - serious
     - 10 words. A row reserves its words when its staging read is issued, and the read waits while
       they do not fit. A burst starts once the mode selector's threshold shows that its remaining words
       will be written before their beats.
     - slice testbench, ``+test=pal7``, ``+test=pal6`` and ``+test=mix`` (data and every tile's
       latency), ``+test=stalls`` with seeds 1 to 3 (all 10 words in use while ``out_ready`` is low)
     - passed
   * - C2
     - The latency budget (Edelweissa-PTC specification, Latency) ends when the packer hands the last
       beat to the output register, so it gives 17 cycles for a raw tile and 18 for a palette tile. The
       output register adds a cycle (raw tile accepted at cycle 411, L at 416, last beat handed over at
       428 and transferred at 429), and the testbench measures 18 for noise and raw tiles and 19 for
       palette tiles. With input gaps and ``out_ready`` high, rows slip against the staging reads and the
       worst latency in 3,600 randomized runs is 20 cycles, exactly the limit.
     - minor
     - No change to the RTL. The budget and the table in the specification (Rate, Latency) count the
       output register, 18 and 19 cycles, and state the 20 cycles measured with input gaps.
     - slice testbench, ``+test=workload`` (18), ``+test=raw`` (18), ``+test=pal7``, ``+test=pal6``,
       ``+test=mix`` and ``+test=frames`` (19), ``+test=headers`` with seed 3 (``slice_mix`` with
       random input gaps and ``out_ready`` high, every tile's latency checked, 20)
     - passed
   * - C3
     - The palette store holds only the index map, so every tile, and not only a raw one, is read back
       from staging for its literals, and the staging reads meet ingress writes on every tile. The map
       of rows 4 to 7 must also be in the store before the packer reads it.
     - serious
     - Staging reads start an even number of cycles after L (S4). The map of rows 4 to 7 is written at
       L + 3 and read at L + 5 at the earliest, because a tile starts two cycles after its last row and
       reads the second map word with its row 3. Sixteen staging slots cover the at most four tiles
       between ingress and readback.
     - slice testbench, ``+test=workload`` (noise tiles, 8.000 cycles a tile), ``+test=raw``,
       ``+test=mix`` (escapes), ``+test=stalls`` with seeds 1 to 3
     - passed
   * - C4
     - Header lines are not cleared in the SRAM after write-back. A line that takes over a slot finds the
       old line's bytes in every word, and a slot's written flags are not reset, so a stale byte could be
       merged into a new word or sent in a write-back, also after a reset in mid-frame.
     - serious
     - None needed. The flags count only while the slot is valid, which a write-back and a reset clear.
       A byte for an unflagged word is written without a read, with the other bytes zero, and a
       write-back reads only flagged words and sends zero for the others.
     - slice testbench, ``+test=mix`` (lines evicted and taken up again in one frame, lines 31 and
       0x3FFF in one slot), ``+test=reset`` with seeds 1 and 2, top testbench, ``+test=raw`` (frame 2,
       where every tile evicts the line of the tile before it)
     - passed
   * - C5
     - A write-back steps through all 8 words of the line, whatever its flags, so a tile whose header
       evicts a line costs the header cache 13 cycles, and a frame end with one valid line costs 14.
       When every tile evicts (noise tiles alternating between lines 0 and 32), the event queue of 16
       fills, bursts wait for room, and with ``out_ready`` high the slice codes a tile every 13 cycles
       with latencies up to 62. Frames of one tile run at 16 cycles a tile, with latencies up to 59.
       Raster order writes back one line per 32 tiles and is not affected.
     - serious
     - A write-back reads only the flagged words, lowest first, with the next word chosen from the flags
       a cycle ahead, and clears the line buffer in its first read cycle. A tile that evicts a line of
       one word now costs 6 cycles and a frame end 4 + w per line and 1 for the marker (Edelweissa-PTC
       specification, Header cache). The 128 evicting noise tiles run at 8.000 cycles a tile with a
       worst latency of 18 (before 13 and 62), and frames of one noise tile at 8.000 with 18 (before 16
       and 59).
     - slice testbench, ``+test=headers`` with seed 3 (160 raw tiles that each evict a line, then 40
       frames of one tile, interval over the evicting frame and every tile's latency checked: 8.000 and
       19). On the RTL before the fix the run fails at tile 0x62 with a latency of 22 cycles, and the
       case runs at 13.4 cycles a tile.
     - passed
   * - C6
     - An end-of-frame marker rides on the entry of its frame's last row pair. Cases are a marker that
       arrives while that entry waits, after row 6 has left with row 7 held by a staging read, in the
       cycle row 7 leaves (it must then take an entry of its own), right after another marker (a frame
       without a tile for this slice), and just before the next frame's first beat. The riding marker
       takes the frame bit of the tile.
     - serious
     - None needed. A marker rides only on a tile's last row pair that has no marker and is not leaving,
       so that tile belongs to the marker's frame. Its record follows the tile's record by one cycle,
       the packer leaves the marker in the tile's place when the tile starts, and the mode selector's
       queue of 4 holds two waiting tiles with a marker each. A marker entry after a riding marker waits
       one cycle.
     - slice testbench, ``+test=mix`` (a frame without tiles), ``+test=frames`` (366 frames of one
       tile), ``+test=stalls`` with seeds 1 to 3 and ``+test=reset`` with seeds 1 and 2, top testbench,
       ``+test=workload`` and ``+test=mix``. Directed slice runs with idle cycles before each marker and
       with random input gaps reached every case above, with the mode selector's queue full and no
       overflow.
     - passed
   * - C7
     - A marker whose frame leaves no valid header line (every line closed at 32 headers, or a frame
       without a tile for this slice) can reach the header cache while it is idle. In the next cycle the
       marker is in the event queue but not yet in the head register, and the cache's idle term does not
       look at the queue, so ``sts_idle`` is high for one cycle while the marker is still to be sent. The
       slice testbench's input gaps with ``out_ready`` held high show it on ``slice_raw`` (seed 25) and
       ``slice_mix`` (seed 200).
     - minor
     - The header cache counts as idle only with an empty event queue. At the top the other slice of the
       stream, or the frame's outstanding writes, held ``idle`` low in every case worked through, so no
       wrong status bit was shown there.
     - slice testbench, ``+test=headers`` with seed 3. Its last part sends ``slice_mix`` with input
       gaps and holds the transfers before and after every marker back by 200 cycles, so that the
       markers of the empty frame and of the frame of full lines reach an idle slice. Without the fix
       the run fails with ``sts_idle`` high while work is in flight, with every seed from 1 to 40.
     - passed
   * - C8
     - The compositor and AXI4 ports are registered. ``cmpK_ready`` comes from a flip-flop, so a beat is
       taken in the cycle in which the buffer's output stalls, and one more beat can be taken in the cycle
       after a stream becomes inactive. Stream 2 holds up to four beats in the top. On W, ``out_ready``
       comes from a flip-flop and must not take a beat that the W registers cannot hold whatever
       ``wready`` does next.
     - serious
     - None needed. The skid register of each buffer takes the beat that meets a stall, and ready is
       registered from the skid register's next state. A beat taken after the stream becomes inactive
       waits in the buffer like the beats of a tile already taken, and the cycle in which the core loads
       the configuration is not visible at the pins. ``out_ready`` is raised only when the W output and
       skid registers have room for the beat.
     - top testbench, ``+test=workload`` (one beat a cycle on every stream, 8.000 cycles a tile),
       ``+test=stalls`` with seeds 1 and 2 (input gaps, 30% AW and W stalls, reordered responses),
       ``+test=core_reset``, ``+test=ring_reset``, ``+test=axi_error`` and ``+test=power_cycle``
     - passed
   * - C9
     - The head row of the row FIFO is chosen by a registered one-hot select in every pixel lane instead
       of the binary read pointer and half flag. A select that differs from them for a cycle sends the
       search another row than the one written to staging. This can happen at a marker pop, which moves
       the pointer without the half flag, at a row held by a staging read, and at reset.
     - serious
     - None needed. The select is loaded from the same next-state terms as the pointer and the half
       flag, and all three reset to entry 0, row 0, so they stay equal in every cycle.
     - every slice testbench run, since a wrong row changes the coded data
     - passed
   * - C10
     - A frame end with many valid lines. Each line takes 4 + w cycles of the header cache and a beat on
       ``out_*``, and the events of the next frame wait in the queue of 16, about 16 tile periods. A
       frame that leaves 20 valid lines (two tiles in each of lines 0 to 19), followed at once by a frame
       of raw tiles in raster order, holds the next frame's bursts back, and its tiles exceed the latency
       limit (36 cycles, and 96 with 32 valid lines) until an input gap lets the slice drain. With 16
       valid lines, or with noise tiles after up to 24, every tile keeps the limit. Raster order leaves
       one valid line at a frame end.
     - serious
     - Open. Either the event queue covers the longest frame end of 32 lines, or a write-back reads the
       next line while the last one waits for ``out_*``. Until then the specification (Header cache)
       states the condition.
     - no testbench run. Directed slice runs with 16 to 32 valid lines at a frame end, followed by raw
       and by noise tiles, show it.
     - open, fails

Revision for closure
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 23 25 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R12
     - A two-entry W buffer whose upstream ready is a register with no ``wready`` term drops that ready
       on every second beat. A 4-beat raw burst with ``wready`` high then leaves as 2 beats in 3 cycles
       with ``wvalid`` low inside the burst, about 12 cycles a tile a port. Keeping ``wready`` in the
       ready instead makes a path of 330 to 585 um from the port 0 pins to ``u_slice1``'s ``out_ready``.
     - serious
     - Three entries a port, in eight 64-bit lanes and a control lane, each lane with its own read
       pointer copy, owner select and entry enables. ``out_ready`` is a register raised when full
       entries plus this cycle's push leave room for one more. ``wready`` moves only the read pointers.
     - top testbench ``+test=raw``: at every port, ``wvalid`` must stay high inside a burst while
       ``wready`` is high (failed on the two-entry buffer without the ``wready`` term), 8.062 cycles a
       tile a slice. Timing of the ``wready`` class at global route in top-exp-7.
     - passed (bench), timing planned
   * - R13
     - Reset copies "one per region" come to 13, six of them driving one register and seven about 570
       loads each, and stream 2's steering spans 7 to 644 um, so a copy stands 180 um or more from some
       of its loads and the reset class returns.
     - serious
     - One copy per placed cluster, 29 in all (ring core side, each input stage, the stream 2 leg, each
       steering core, each W merge with one more for each slice's head registers, each W buffer, each
       clamp bank and each stream's configuration fields), at most 148 loads each, all released on one
       edge. The copies of each port's head registers were added once the first placement showed the
       port 2 head's loads spread over 425 um.
     - ``make check-reset-fanout`` on the synthesized top (its bad twin, three merged copies with 440
       loads, fails); top testbench ``+test=core_reset`` (two pulses in mid-traffic, 17 pulses each met
       by a ring update, one more in mid-traffic, every tile written exactly once). Placed distance of
       each copy's loads and the reset class at global route in top-exp-7.
     - passed (fanout, bench), timing planned
   * - R14
     - Changing only the skid entry leaves the input stage's main register enabled by
       ``main_load & (skid_valid_q | push)``, with ``push`` from ``cmpK_valid`` and ``main_load`` from
       the slices' clamped ``in_ready``, so the -542 ps structure of top-route-3 stays.
     - serious
     - The input stage and the stream 2 leg buffer hold two entries each, loaded whenever free (the gate
       enable is the entry's full flag) and read through copies of the read pointer, one a 64-bit group.
       ``cmpK_ready`` comes from a register. Base pairs load from registered state only.
     - ``make check-enables`` on the synthesized top: none of the 95 clock-gate enables has a port or
       slice output in its cycle (its bad twin with two such enables fails); top testbench
       ``+test=ready_drop`` (one slice of each pair drops ``in_ready`` in mid-frame at full rate; a
       steering fault that takes a beat on either slice's ready fails it). Placed timing by class in
       top-exp-7.
     - passed (enables, bench), timing planned
   * - R15
     - An entry written whenever it is free samples compositor data that valid/ready allows to be
       unknown while valid is low, so 533 always-on flops a stream become unknown after reset. The
       testbenches drive zeros and would not show it.
     - minor
     - The interface requires compositor data, tile and end of frame to be known whenever ``clk_core``
       runs. Gating them with valid was tried and dropped (1,806 cells, and ``cmpK_valid`` on 533
       gates a stream).
     - reset-unknown run (``make test-reset-x``): the compositor inputs change while valid is low, and
       the ``rtl_cmp_unknown`` run, which drives them unknown, must fail (3 of 27 items fail). The top
       testbench drives changing values on them while valid is low.
     - passed
   * - R16
     - The pin script dealt AXI4 pins round-robin into four parts, so ``wdata[63:0]`` lay over 172 to
       357 um and a read-pointer copy "per 64 bits" still spanned the port.
     - minor
     - Pins dealt in contiguous blocks in bit order: the control lane, then lane i (``wdata[64i+63:64i]``
       with ``wstrb[8i+7:8i]``) for i = 0 to 7, west to east.
     - ``make check-floorplan-top`` checks the order and that no two lanes overlap, and fails on the bad
       floorplan. Routed timing of the W output class.
     - planned (top-exp-7)

Review of the RTL-time changes
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 23 25 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A1
     - The compositor input buffers' wide banks were enabled by ``cmpK_valid`` and the slices' clamped
       ``in_ready``, so the gate copies, clocked about 90 ps early and needing about 70 ps of setup,
       carried the top's worst classes (-542 and -489 ps in top-route-3).
     - serious
     - As R14.
     - as R14
     - passed (enables, bench), timing planned
   * - A2
     - ``wready`` reached the enables of 2 x 578 flops through ``~wvalid_q | wready``, after 233 ps on
       its own wire in top-route-3.
     - serious
     - As R12. ``wready`` now reaches 32 flops and no gate enable.
     - as R12
     - passed (bench), timing planned
   * - A3
     - A stream opened on ``opened_q | slice_ready``, so every slice's clamped ``in_ready`` had a
       one-cycle path to its stream's ``cmpK_ready`` register at the west edge, about 590 um from
       ``u_slice5``. The stream 2 leg buffer has no placement rule of its own.
     - serious
     - The stream opens from ``opened_q`` alone, one cycle later after the header clear, which the
       interface allows. On streams 0 and 1 ``in_ready`` still reaches ``cmpK_ready`` in the same cycle
       through the input stage's pop (up to about 350 um). The leg buffer is still placed freely.
     - top testbench (every run opens the streams); compositor input class in top-exp-7
     - open in part
   * - A4
     - The AXI4 registers sat in the spine, 140 to 149 um from their pins under the slices, inside a
       470 ps output budget (top-route-3: -436 ps, ``axi0_wdata[161]`` routed 233 um on M3).
     - serious
     - The W buffer and its port buffers are placed under the port's pins at the spine's south edge, with
       lane-ordered pins (R16).
     - W output class at global route and routed in top-exp-7
     - planned
   * - A5
     - The single reset copy reached thousands of enables and data multiplexers (800 ps of buffers), and
       one ``owner_q`` drove each 512-bit select.
     - minor
     - As R13, and an owner select copy in each 64-bit lane (at most 64 loads each).
     - as R13
     - passed (fanout), timing planned
   * - A6
     - ``b_id_q`` and ``b_error_q`` loaded ``bid`` and ``bresp`` every cycle, which AXI4 leaves undefined
       while ``bvalid`` is low, so these always-on flops became unknown. The compositor banks loaded
       undefined data during reset.
     - minor
     - ``b_id_q`` and ``b_error_q`` load only with ``bvalid``. The compositor rule is that of R15.
     - the top and reset-unknown testbenches now drive ``bid`` and ``bresp`` unknown while ``bvalid`` is
       low. Only the acceptance run, which checks every top flop on the final netlist, sees the flops.
       On this RTL it has run on top-exp-16's global route only (top-netlist-checks-1), where it passed
       with all 12,551 top flops known after reset, ``b_id_q`` and ``b_error_q`` of every port among
       them. On top-route-10's final netlists (``scripts/run_acceptance.sh``) ``power_cycle`` passed the
       same way (1,200 tiles, slice outputs forced unknown for 399 cycles, all 12,551 top flops checked at
       every edge after reset), and ``no_reset`` and ``clamp_bypass`` failed as they must.
     - passed
   * - A7
     - A frame's base pair was loaded when the steering head forwarded the frame's first beat, which can
       wait in the input buffer for hundreds of cycles after ``cmpK_ready`` took it, so a ring update in
       that window applied to a frame already started.
     - minor
     - No RTL change. The base pair keeps loading the ring's core copy while its frame waits for its first
       beat, so the sampling point is the first beat's leaving the input stage. The interface (Frames and
       base addresses) now states that point, its earliest edge, and that an update loaded after the
       port transfer but before it applies to the frame.
     - top testbench ``+test=base_update``: frames 2 and 3 of every stream are one tile each, and the
       responses of every port are withheld from the last beat of frame 1 on, so the first beat of frame
       3 is taken at the port (two beats on streams 0 and 1, four on stream 2) and waits for the pair of
       frame 1. A ring update comes in that wait, and every write of frame 3 must use its bases. The bad
       case that expects the bases current at the port transfer fails on the first write of frame 3
       (``make test-bench-bad``).
     - covered by ``+test=base_update``
   * - A8
     - ``cmpK_ready`` follows a registered stream enable, so two transfers after a disable are still taken,
       where the interface says that disabling takes effect at once.
     - note
     - No RTL change. The interface (Compositor streams, Configuration crossing) gives the load edge, the
       third ``clk_core`` edge after the ring's request, and the first refused transfer, the one at the
       third ``clk_core`` edge after the load.
     - top testbench ``+test=power_cycle``: stream 1 is disabled while it takes a beat a cycle and must take
       exactly two beats at the two edges after the load, and the next frame is offered from the third
       edge after the load of the codec disable, where a beat taken fails the run. A copy of the power
       control with the stream state one edge late fails it (``make test-bench-bad``). In the stream 1
       case the input stage also fills at the third edge, so only the codec case tells the two apart.
     - covered by ``+test=power_cycle``
   * - A9
     - The grant leaves one idle W cycle between two writes of the same slice, which the interface's rule
       on idle W cycles leaves out. A monitor counted such cases in ``workload`` and ``mix``.
     - note
     - No RTL change. The interface (AXI4 write ports) names the case: two writes of one slice have at
       least one idle W cycle between them with ``wready`` high, exactly one when the second was waiting.
     - monitor of idle W cycles in every top testbench run. With ``wready`` held high, two writes of one
       slice without an idle cycle between them fail the run, and the counts of each port are printed
       (``workload``: 14 writes after one of the same slice, each after exactly one idle cycle). A merge
       copy that may grant the owner again in its last beat's cycle fails ``workload``
       (``make test-bench-bad``). Whether the other slice's write was waiting does not show at the pins,
       so the rule without an idle cycle between the slices is counted, not checked.
     - covered by the monitor (all top runs)
   * - A10
     - The latency limit is reached with no margin: five idle cycles before every tile's first beat put
       198 of 200 ``pal7`` tiles at exactly 20 cycles, and the testbench checks the gap case on one seed.
     - note
     - No RTL change. The specification (Latency) now derives the worst case from the RTL, step by step:
       at most 5 cycles to the tile's row 7, 3 to its first staging read when the next tile's row 0
       reaches the row FIFO's head two cycles after row 7, 7 for the other reads, 4 to the last beat when
       row 7 completes words of the tile's last two beats, and 1 for the output register. That is 20
       cycles, so the limit is met with no margin, and no input exceeds it with ``out_ready`` high except
       the frame end of C10.
     - slice testbench ``+test=headers +seed=3``, in sign-off's bench runs and in
       ``make test-slice-checks``: five idle cycles before every tile of ``slice_pal7`` (198 of 200 tiles
       at 20 cycles), ``slice_mix`` once for each gap of 0 to 7 idle cycles before every tile (47 tiles
       at 20 with five, 19 at most with any other gap), 1,024 frames of one tile with three idle cycles
       after every marker (133 tiles at 20), and random gaps on seeds 3 to 6 (20 at most). A tile above
       20 cycles fails the run. ``make test-slice-checks`` asserts the bounds of the first three steps
       inside the slice while ``out_ready`` has been high since reset (7,128 tiles in ``headers``, 366 in
       ``mix``, 1,390 in ``frames``, 300 in ``reset``). In ``make test-bench-bad`` a packer copy that
       holds a start for one more cycle after an even-row write fails the bench at 27 cycles and the
       start bound at 10, a stage copy whose row 7 also waits for a read of the other bank fails the row 7 bound, and
       a packer copy that keeps two more words free fails the read bound.
     - derived and covered: worst case 20 cycles, equal to the limit
   * - A11
     - A solid tile's row 0 reserves one output FIFO word but fills two slots. The count stays safe only
       because row 1's release of minus one wraps modulo 16.
     - note
     - No RTL change. The specification (Output FIFO) gives the counting rule: the count is the words
       reserved by unmerged rows plus the slots in use, never below the slots in use, which never exceed
       10, and it reaches 11 between the two merges of a solid tile's first rows.
     - ``make test-slice-checks`` (part of ``make test``): ``tb/ptc_slice_checks.sv``, bound into the
       slice, asserts both bounds in every cycle of the slice runs ``mix``, ``frames``, ``stalls`` with
       seeds 1 to 3, ``reset`` with seed 1 and ``headers`` with seed 3 (10 slots in use and a count of 10
       at most, in the ``stalls`` and ``reset`` runs). A packer copy that releases nothing for a row that
       fills more than it reserved fails ``mix`` (``make test-bench-bad``). Sign-off's bench may not look
       inside the design, so its bench, coverage and mutant runs do not include these assertions.
     - covered by ``make test-slice-checks``
   * - A12
     - The order of the palette-store map write and the packer's read holds by one cycle and is written
       nowhere. A blocked write occurs only in the ``stalls`` runs.
     - note
     - No RTL change. The specification (Memories) states the bound: the map of rows 4 to 7 may wait one
       cycle, never two, and the packer reads the store at most once in four cycles.
     - ``make test-slice-checks``: no map write waits two cycles, and the packer never reads a word whose
       write still waits. Writes wait one cycle 147, 204 and 164 times in ``stalls`` with seeds 1 to 3 and
       never in the other runs. A copy that also holds the write in the cycle after a packer read fails
       ``stalls`` with seed 1 (``make test-bench-bad``).
     - covered by ``make test-slice-checks``

The same review found the index map and the ten-word output FIFO sound in function: the palette search
with duplicates and escapes, the widths of every counter and field, the timing of the tile record, the
burst thresholds, the FIFO depth (at most 9 of 10 words before a start), the AXI4 merge's ordering and
outstanding limit, and the reset and power-down of the slice's outputs. It did not rerun timing, read the
header cache beyond its event room, or run the acceptance and scan runs.


Review of the spine under the notch
-----------------------------------

This finding comes from the global routes of top-exp-10 to top-exp-13 (``runs/top_exp_10.rst`` to
``runs/top_exp_13.rst``), read by region and net.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 23 25 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - The spine under the notch is 45 um tall. The global router counts 21 to 30 horizontal tracks in
       each of its 0.57 um cells there with M4 and M6 whole, about 2,000 across the spine, after the
       power grid's straps and cuts. Stream 2's leg feeds the in_data pins of both
       ``u_slice4`` and ``u_slice5``, and each of the two slices' outputs reaches all eight W lanes of
       port 2, so at least 1,050 wires cross the middle of it whatever the placement, and 2,163 nets do
       in top-exp-11. Global routing overflowed there in every run, and the top's setup at global route
       follows the detours.
     - serious
     - Within the outline, which the statement fixes as an L with the north-east quarter cut out, the
       global router keeps no reserve on M4 and M6 and a smaller one on M2, M3 and M5. The crossing
       count itself is set by the plan: each of the 576 W bits of port 2 is fed from both slices, so
       one of the two wires crosses any cut between their output pins, and the leg's 535 wires to
       ``u_slice5`` cross too. The rest was placement: the leg stood centred between the two slices,
       where their outputs cross to the W lanes, and 2,338 nets crossed the spine 20 um west of the
       slices' gap. The leg now stands over ``u_slice4``'s in_data pins, so only its bus to
       ``u_slice5`` crosses there, and at most 1,554 nets cross any cut under the notch.
     - global route overflow and setup by class at global route (top-exp-13, top-exp-16), then the
       detailed route's marker map
     - fixed at global route (top-exp-16: overflow 174 from 7,718); detailed route not run
