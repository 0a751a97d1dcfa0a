top-exp-6: the RTL for the reset, clamp and wready classes on the flow of top-exp-5
====================================================================================

This experiment builds the flow of top-exp-5 on changed RTL (commits ``1e51187`` and ``79e0f43`` on branch ``top-timing``). It is not in the design. ``runs/top_exp_6.patch`` holds the changes of both experiments against commit ``2a4f6c0``. It
was meant to reach global route. The machine had under 15 GB free for 75 minutes after top-exp-5 ended,
so it was started late and taken only to placement (``make top-place``, 1,015 s for the stage), on the
slice views of top-route-4 (4 threads).

Changes
-------

The first three are those of top-exp-4 (``runs/top_exp_4.patch``) without its placement change, which
top-exp-5 had already made in its own form.

- The core reset's third stage is held in 15 copies, one for each group of loads, so that no reset net
  crosses the spine. In top-exp-5 the single copy started 1,798 failing endpoints (-212 ns).
- Each slice's clamp enable is held in ten registers, each placed among the 60 gates that it drives,
  with one isolation strategy for each copy in the UPF. In top-exp-5 the clamp enables started 1,336
  failing endpoints (-180 ns) and the worst path.
- The skid registers of the register slices load on every push, so ``cmpK_valid`` and the stream-2 leg
  no longer reach their clock-gate enables.
- The W buffer of each AXI4 write merge holds two entries with a write and a read pointer. A beat is
  written into the entry at the write pointer, and the port shows the entry at the read pointer through
  a 2:1 multiplexer selected by one of nine copies of the pointer. ``wready`` moves only the read
  pointer and the valid flags. In top-exp-5 it reached the enables of about 60 clock-gate copies of
  each unit (372 endpoints, -100 ns, worst -419 ps).

On this RTL ``make test`` passed (model, bump split, power cycle 3 of 3, reset-unknown on RTL and
netlist), and ``signoff run signoff/ptc_top.toml --only lock,design,bench,coverage`` passed design,
bench (14 of 14) and coverage, with lock run on its own. Synthesis gives 38,680 cells against 38,808. On this run's placement ``make check-upf`` passed, and
``make check-upf-bad`` rejected the broken copy with 19 misses, both planted faults among them.

Results
-------

At placement, with ideal clocks, from the stage's log and ``reports/place_timing_SS.txt``:

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-4
     - top-exp-5
     - top-exp-6
   * - setup WNS at SS
     - -37.4 ps
     - -32.3 ps
     - -89.9 ps
   * - setup TNS at SS
     - -0.04 ns
     - -0.08 ns
     - -0.45 ns
   * - hold WNS at SS / FF
     - not kept
     - not kept
     - +26.6 / +6.3 ps
   * - design area with the SRAMs
     - 146,877 um2
     - 146,646 um2
     - 146,714 um2

::

    u_axi2.tile_written_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  849.18  939.05  -89.87 (VIOLATED)
    axi2_wvalid$_SDFF_PN0_/D (SDFHx3_ASAP7_75t_R)  873.59  941.16  -67.57 (VIOLATED)
    out_ready[4]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  890.57  944.83  -54.26 (VIOLATED)
    axi2_wlast (output)                   443.00  475.99  -32.99 (VIOLATED)

With ideal clocks the reset, clamp and clock-gate classes do not show, so placement cannot tell whether
the changes pay off. What it does show is the cost of the new W buffer. ``axi2_wready`` now reaches the
read pointer's nine copies, which stand among the 577 multiplexers of the port, so its net spans the
W registers, and the few flops that it feeds (``tile_written_q``, ``wvalid``, ``valid_q`` and
``out_ready``) miss by 39 to 90 ps. The W outputs behind the multiplexer miss by up to 33 ps
(``wlast`` and ``wstrb``, which share one pointer copy with 66 loads). These endpoints are plain
flip-flops and ports, clocked near the mean, where the enables that they replace were clock-gate copies
clocked about 90 ps early with 70 ps of setup, so those paths went from meeting at placement to -315 ps after the tree in
top-exp-5. The next step is the tree stage and global route on this placement, then, if the ``wready``
endpoints still miss, a pointer copy placed beside the port's pin for the control flops.

Not run: the clock tree and global routing, detailed routing, mutants and the rest of
sign-off. The W buffer changes the W port from a register to a register behind a multiplexer, which the
interface specification now states. That change has had no design review.
