top-route-2: the top through the whole flow on the routed slice's views
=======================================================================

This run took the top of commit 9b6f986's RTL from synthesis to GDS and hand-off views on the views of
slice-route-4, with the global-route changes of top-route-1.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - other
   * - clock tree, before repair
     - -1,172.9 (TNS -324 ns)
     - -72.3
     - slice clock pins led by 258 to 274 ps (266 wanted)
   * - clock tree, after repair
     - -315.8 (TNS -137 ns)
     - +2.6
     - 55.0% utilization
   * - global route
     - -502.3 (TNS -783 ns)
     - -152.2
     - overflow 27
   * - global route, rerouted after legalization
     - -441.3 (TNS -780 ns)
     - -77.7
     - overflow 0
   * - detailed route, two passes, extracted
     - -427.7 (TNS -868 ns)
     - -102.0 (TNS -13.2 ns)
     - 9,749 DRC markers, all in the spine on M2 to M5

The clock tree, and not the wiring, sets most of these figures. The top's registers are clocked 866 ps
after the clock pin at SS on average, with 9 repeaters in series at the root that give the slices their
lead, and the registers behind the clock gates' leaf copies come later than the rest. Three kinds of path
fail:

- AXI4 and compositor port paths. ``axi0_wready`` reaches the W skid register's clock gate 500 ps after
  its 470 ps input budget, over 140 um from the south edge and through a gate copy clocked 170 ps before
  the registers. Hold repair put two HB4 delay cells (254 ps at SS) on compositor inputs such as
  ``cmp0_data[315]``.
- Stream steering, ``u_steer2`` to ``u_slice5/in_valid`` (-113 ps after the tree): the register is at the
  spine's west end and the slice 550 um east.
- Hold across the slice ports, which moved by up to 150 ps from the tree's estimate to global-route
  parasitics, because the clock trunk to the slices is a long wire.

Setup repair on global-route parasitics made no pass in 8 minutes against 6,856 failing endpoints and
was turned off. The detailed route stopped after two passes (``-droute_end_iter 1``), since a full run on
eight threads had 33,000 violations at the start of its second pass after 43 minutes. Its markers lie in
the spine, on M2 to M4 where the streams, the clamps and the AXI4 W registers meet::

   3950 Lef58EolKeepOut   1998 Metal Spacing   1612 Short   956 Lef58SpacingEndOfLine
    611 Lef58CutSpacingTable   565 Recheck   56 Cut Short   1 Corner Spacing

The stream step put the four flipped slices below their places, which sign-off's lvs found (8 cells
differ). The GDS was streamed again with the fix and lvs and drc were run on it.

Sign-off ran in parts, each with its own output folder, since drc takes most of a top run: every check
but drc (top_main), then lvs and drc on the GDS streamed again (top_decks), then structure after its
allow list lost the now-stitched top chains (top_structure). Read from their logs::

   PASS  lock size bench equiv design coverage rtl gatesim mutants crossings macros parasitics corners grid power
   PASS  structure (top_structure)
   FAIL  slack       setup/func/SS -0.41645 ns, 6671 of 23982 endpoints; hold/func/SS -0.11412 ns
   FAIL  electrical  slew/func/SS: 4067 pins over; worst _56555_/A 3.134 ns (at most 0.32)
   FAIL  lvs         617 shorts (top_decks)

The drc deck was stopped after 76 of its 548 windows in 19 minutes, because it could not finish in the
time left. The checks placement, routing, ir, clocks, sdc, constrained, exceptions, levels, goals,
faults and record of top_main were still running when the run was stopped, so they have no verdict.

The project's own checks on the final netlists of this run and of slice-route-4: the scan flush passed
all 29 chains, and the acceptance power cycle passed (1,200 tiles, 10,140 top flops checked after reset,
1,708 s), with its runs without reset and with the clamps bypassed failing. Flat timing in mode func at
SS failed with setup -448.7 ps, hold -114.1 ps and slice-port skew up to +157.6 ps (``u_slice4`` output
ports) against 47 ps, with 231 drivers left without parasitics. ``codec_off`` failed alike, FF hold read
-102.0 ps in ``func`` and ``codec_off``, and ``shift`` at SS read hold -8.9 ps with slice-port skew up to
+84.1 ps, and at FF hold -19.8 ps.

Full sign-off run
-----------------

A full ``signoff run signoff/ptc_top.toml -j 8 --record`` on this layout then ran from start to end in
108 minutes, with every tool given three times its default time (``patience = 3``), on commit
``65f8f36``. Its verdict is SIGNOFF FAIL, read from its log::

   PASS  lock size structure bench design equiv coverage placement rtl gatesim mutants crossings
         power grid macros ir parasitics corners exceptions constrained sdc goals
   N/A   frozen rebuilt antenna faults
   OPEN  lvs         617 shorts
   OPEN  electrical  slew/func/SS 4,067 pins over 0.32 ns, worst 3.134 ns at _56555_/A;
                     capacitance/shift 1 pin (105.7 fF at a scan clamp gate, at most 92.16);
                     port_buffers: scan_out[0] to [23] leave through their clamp gates unbuffered
   OPEN  slack       setup/func/SS -0.416 ns (axi0_wready to a W clock-gate enable), 6,671 of 23,982;
                     output_setup/func/SS -0.434 ns, 963 of 1,860; hold/func/SS -0.114 ns (a scan
                     path QN to SI), hold/func/FF -0.102 ns, 1,134 endpoints
   OPEN  drc         14 rules with about 2,000 markers in the 548 sampled windows, in the spine and
                     at the west pins (M4 bends and spacing, V3 to V6 spacing); 522,497 markers of 21
                     rules that stock blocks break too are not judged
   OPEN  routing     1,503 shorts and 36 rule groups of spacing and cut markers
   FAIL  clocks      clock slew at TT up to 196 ps on 7,698 of 10,140 register clock pins (at most
                     60 ps); port registers up to 109 ps from the mean at SS (154 of 5,092 over 47 ps)
   FAIL  levels      the slice's own sign-off run had judged the slice GDS before it was streamed
                     again with the jog fix, so no run had judged the GDS in the top
   FAIL  record      the pending row for the record stood, while the run wrote the top's figures

Its figures, as written to ``runs/signoff.csv``: setup slack -0.434 ns, hold slack -0.114 ns,
75,767 timed endpoints, 38,802 synthesized cells, 8,755.6 um2 of cell area, 2.02 m of wire, 20.8 mW.
The slice was signed off again on its current GDS for levels (see slice-route-4), the record row was
removed and clocks was added to the pending rows.

Reading of the misses
---------------------

The figures below come from OpenSTA sessions on this layout with its own extraction at SS, which
agree with sign-off on the worst paths (-398.5 ps on the clamp path, -305.6 ps into ``u_slice0``).

- The clock tree is balanced on its estimate: at the tree stage the registers' latency spread over
  797.6 to 930.6 ps at SS with 33 registers more than 47 ps from the mean. Routed, the spread is 874 to
  1,042 ps with 320 registers beyond 47 ps. The leaf nets were detoured: a BUFx8 leaf with 17
  registers drives 45 fF, which is some 200 um of wire for a 30 um cluster, and its registers see up to
  284 ps of clock slew at SS.
- Global routing lengthens the wiring by 43% over the placed half-perimeter (1.56 m to 2.23 m in
  top-route-3's global route), and setup moves from -316 ps after the tree to -502 ps at global route
  here. Drivers sized on the placement estimate then drive detoured wires: a BUFx2 into 52.9 fF, an
  AOI22x1 taking 471 ps.
- Two kinds of path cannot be repaired by sizing. ``axiN_wready`` and ``cmpN_valid`` reach the enables
  of 50 to 60 leaf copies of a clock gate, which are clocked some 60 ps ahead of their registers, after
  an input budget of 470 or 380 ps. The clamp enables (``u_pwrctl.clamp_q``) and the core reset copy
  (``rst_core_sync_n``) each fan out to some 4,000 data inputs across the spine, and their paths to the
  AXI4 W registers miss by 365 to 399 ps.
- Slew: 2,309 nets read over 0.32 ns at SS with the flow's extraction, most of them 150 to 230 um from
  a repair buffer to a slice pin. The worst are the single tie-low net (43 loads over 613 um, 3.13 ns),
  the single tie-high net (654 um) and ``test_mode`` (30 loads over 801 um, 2.92 ns), which buffer_ports
  and the repair skip, since synthesis leaves one tie cell of each kind and the SDC holds
  ``test_mode`` by case analysis.
- The detailed route's markers cluster where the slices' 1,090 signal pins stand on M5 at a 96 nm pitch
  along their port edges (the bands 140 to 160 um and 200 to 240 um high) and at the west pins.
