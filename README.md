# Edelweissa-PTC

Edelweissa-PTC is a lossless tile encoder for a GPU's display composition path. Three 512-bit
compositor streams feed six identical encoder slices, two per stream. Each slice codes 8x8 RGBA8888
tiles into solid, palette-and-run or raw form at one tile per 8 cycles, and the coded tiles and their
header bytes leave through three 512-bit AXI4 write ports. Configuration and status pass through a
register ring on its own clock. The slices sit on a switched rail (VDDC) behind output clamps, and the
top stays on VDD. The design targets ASAP7 at 1.06 GHz and is built as two levels: the slice
(`ptc_slice`), hardened once and placed six times, and the top (`ptc_top`).

![ptc_top routed](doc/images/ptc_top_routed.png)

The routed top (run top-eco-2, drawn by `make top-picture-routed`): the six slices in light blue with
the top's straps over them, two above and four below the spine, the north-east notch blocked, compositor
pins on the west edge, AXI4 pins along the whole south edge, and ring and scan pins on the north edge. Its
detailed route ends after pass 12 (a stage setting) and left 406 markers, the route ECO's reroute 419.

![ptc_top placed](doc/images/ptc_top.png)

The placed top (run top-route-12, drawn by `make top-picture`): the AXI4 pins spread
along the whole south edge on every third M7 track, the W lanes of the three ports fenced in a row along
the spine's south edge above their pins and filled by rank at 0.35, the clamp banks along the slice
edges, the input stages of streams 0 and 1 in bands at the west edge along the in_data pins of slices 0
and 2, and the stream 2 leg over the in_data pins of slice 4 under the notch; the cells that the fences
and slices displace are spread beside them.

**Status: the slice is signed off; the top is not, so the design is not signed off.** `make signoff` on
commit `2992605` built the top from its RTL with the committed stage settings on the slice of slice-route-9,
then ran the sign-off of each level and the project's own checks (runs slice-route-9 and top-eco-2,
`runs/slice_route_9.rst`, `runs/top_eco_2.rst`); the top is top-route-12's layout through the ECO stage and
the route ECO stage after it. The slice passed `signoff run signoff/ptc_slice.toml` (SIGNOFF PASS; it is
slice-route-7's slice, recorded with `--record` on commit `226f34d`, rebuilt). The top gives SIGNOFF OPEN with
23 checks passed (`runs/top_eco_2_signoff.txt`, run with `--record`), and every miss stands in
`signoff/pending` with its figure: setup -36.6 ps at SS on 60 of 29,394 endpoints, hold -25.8 ps at FF on 6,
42 pins over the slew limit at SS, 419 markers in the routing check, 36 in drc and 36 shorts at lvs (all where
the detailed route left its markers), and IR drop of VDD 5.42% and VSS 3.37%. The clocks check passes.
RTL freeze
is declared at commit `9b6f986`: later RTL changes need a reason from a report, a review or a failing test,
and the top's changes since carry top-route-4's report and the design review as theirs.

## Targets and results

Each figure names the run that made it (see `runs/runs.rst`). Slack is at the SS corner (0.63 V,
100 C) and hold at the FF corner, with 5% derates and 30 ps of setup uncertainty, on extracted
parasitics. Figures that rest on the SRAMs' typical-only models are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 0.943 ns | setup slack +1.0 ps, hold slack +4.0 ps, 42,220 endpoints | slice-route-9, sign-off (slice-route-7: +1.1 ps, +4.2 ps) |
| core clock, top | 0.943 ns | setup -36.6 ps at SS (60 of 29,394 endpoints, -0.50 ns in all; `u_axi2.kind_q[3]` into port 2's lane 6 clock-gate enable), hold -15.2 ps at TT and -25.8 ps at FF (6 endpoints, -0.10 ns; `axi2_awready` into `u_axi2.ahead_q[0]`), met at SS; missed | top-eco-2, sign-off |
| core clock, top, flat | 0.943 ns | setup -36.6 ps at SS, hold -22.9 ps at FF; slice port skew over 47 ps at 6 port groups of five slices in func at SS (worst +58.5 ps, `u_slice5`'s `out_data[21]`); missed | top-eco-2, `make check-flat-timing` |
| tile rate (`tile_interval_ratio`) | at most 1.0 at both levels | 1.0 at both levels: 8.000 cycles a tile at P = 8 | slice-route-7, sign-off; top bench, workload run |
| latency, last row in to last beat out | at most 20 cycles | 18 on the workload, 20 worst, which is the derived worst case (specification, Latency) | slice bench, all runs; worst case in `+test=headers` |
| raw tiles at the AXI4 ports | stated | 8.062 cycles a tile a slice, no gap inside a burst with `wready` high | top bench, raw run, on the revised RTL |
| slice size | planned 56,000 cells, sign-off allows 1.5 times | 50,173 synthesized (44,638 counted by sign-off's size check), 58,794 placed | slice-route-7, sign-off |
| top size | planned 34,000 cells, sign-off allows 1.5 times | 40,253 synthesized, 63,345 placed | top-eco-2, sign-off |
| slice outline (`die_area_um2`) | at most 23,800 um2 | 23,188 um2 (172.8 x 134.19 um) | slice-route-7, sign-off goals |
| top outline (`die_area_um2`) | at most 276,000 um2 | 269,671 um2 (735.48 x 366.66 um, the L's bounding box); met | top-eco-2, sign-off goals |
| channels between slices | at most 12 um | 10.0 to 10.1 um | top-route-2, `make check-floorplan-top` |
| SLVT share | at most 35% of cells | slice 16.5%, top 0% | slice-route-7; top-exp-7 |
| slice utilization | 53% at the start | 53% at the floorplan, 63.2% routed | slice-route-7 |
| bump split, VDDC to VDD | three to one by count | 32 to 10, VSS 42 | `make top-ir` |
| static IR at workload power | top 1.9%, slice 0.5%; 3% for the path at 1.25 times the power | slice 0.385% (sign-off); top VDD 5.42%, VSS 3.37%, VDDC 0.52% (sign-off); missed | slice-route-9 and top-eco-2, sign-off (earlier own reports: `runs/ir_reports.rst`) |
| slice power | stated | 43.5 mW at TT on the workload | slice-route-7, sign-off |
| mutants | 85% of 30, 70% of 20 in control | slice 29 of 30, 18 of 20; top 30 of 30, 20 of 20 | `signoff run signoff/ptc_slice.toml --only mutants -j 1` on commit `6bbd29d`; `signoff run signoff/ptc_top.toml --only mutants -j 2` on commit `5706bdf` |
| coverage | 90% of lines and branches | slice 99.7% and 99.7%, top 100% and 100% | slice-route-7, sign-off; top: `--only bench,coverage` on the revised RTL |

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | what CI runs on every landing, and the project's test command |
| `make test` | reference model self-test, bump split check on a bad input, four-state power-cycle and reset-unknown simulations, slice runs with internal assertions |
| `make test-bench-bad` | broken RTL copies and a wrong expectation that the bench checks of design review findings A7 to A12 must reject |
| `make prove-staging`, `make prove-staging-bad` | proof (SymbiYosys, ABC `pdr`) that every staging read is of one of the three tile slots behind the write slot, and the same rule with two slots, which must fail |
| `make slice-views` | the slice from its RTL to GDS and its hand-off views (LEF, Liberty a corner a session, netlist, SPEF, SDC) in `build/ptc_slice/views` |
| `make top-views` | the top from its RTL to GDS and its hand-off views in `build/ptc_top/views`, on the slice's views |
| `make views` | the hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF a corner, SDC a mode, and the top's UPF and bump map (listed in the integration notes) |
| `make signoff` | every level to GDS, then `signoff run` at each level and the project's own checks (`scripts/run_signoff.sh`; the slice's sign-off runs beside the top's build, the own checks beside the top's sign-off) |
| `signoff run signoff/ptc_slice.toml` | sign-off of the slice, then `signoff/ptc_top.toml` for the top |
| `make check-flat-timing` | flat timing of the final netlists in every mode at SS and FF, with the skew across every slice port |
| `make test-scan-flush` | shifts a pattern through every scan chain of both final netlists |
| `make test-acceptance` | four-state power cycle of the final netlists |
| `make top-ir`, `make check-upf`, `make check-vt-slice`, `make check-clamps`, `make check-floorplan-top` | static IR from the bumps, the UPF against the layout, SLVT share, clamps on every slice output, floorplan, scan targets and AXI4 pin order |
| `make check-reset-fanout`, `make check-enables` | the core reset copies with their loads, and the clock-gate enables that a port or slice output reaches in the same cycle, on the synthesized top |
| `make ir`, `make ir-slice`, `make ir-top` | static drop of every rail at the workload power and at 1.25 times it, with a voltage map a rail, after both sign-offs (they read sign-off's power tables) |

Each check of the project's own has a `-bad` twin (or a bad run inside it) that must fail. The build folder
`build/` may be a link to a cache folder; every stage reruns when the content of its inputs changes, never
on a date alone. OpenROAD runs at a fixed thread count (8 for the slice's back end, 14 for the top's detailed routing, 4
elsewhere) so that runs repeat on one machine. On a new machine slice-route-9 matched slice-route-7 up
to the global route but not in the detailed route (`runs/slice_route_9.rst`). The stage settings are in the flow's settings files
(`flow/slice/settings.tcl`, `flow/top/settings.tcl`), which enter the stamps; the make rules pass only
paths and a view's corner through the environment. The top's detailed route ends after pass 12 (`drt_end_iteration`) on 14 threads
(`drt_threads`). Its ECO stage makes threshold swaps only (`eco_swaps_only`), and the route ECO stage after it
(`flow/top/eco_route.tcl`, `make top-eco-route`) moves far register clock pins to a nearer leaf buffer and the
slices' late control registers up one balance buffer, adds clock buffers and delay cells where its guards allow,
and reroutes only the changed nets; the final stage reads its database.

Tools needed: the `signoff` command installed on this machine (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. The staging
proof also needs SymbiYosys (`sby`) with ABC.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the slice (`rtl/slice`), the top (`rtl/top`) and the clock-gate wrapper |
| `tb/` | self-checking testbenches of both levels, SRAM and clock-gate models, the power-cycle bench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `upf/` | power intent of the top |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table and records of the flow runs |

## Open items

The design is not signed off. Each item below is a miss, a step not run or a weakness. Each sign-off miss
stands in `signoff/pending` with its figure.

- Top timing (top-eco-2, sign-off, extracted): setup -36.6 ps at SS on 60 endpoints, worst at port 2's lane
  clock-gate enables (from `u_axi2.kind_q[3]` and from `u_slice5`'s and `u_slice4`'s `out_valid` and `out_kind`),
  then the slices' `in_valid` and port 2's W lanes (-30.4 ps in codec_off at `u_steer0`'s read pointer into
  `u_slice1`'s `in_valid`; output setup -16.8 ps at `axi0_awid`). top-route-12's worst path, `slice_enable[5]`
  into the stream 2 leg's `in_ready`, closed (+22.1 ps at sign-off) when the route ECO moved that register's
  clock one balance buffer earlier. A later clock at the lane enables would move the slice output port skew,
  which flat timing finds at up to +58.5 ps. Hold -25.8 ps at FF on 6 endpoints, port 2's AXI4 inputs into
  `u_axi2.ahead_q`, `aw_valid_q[0]`, `read_q[0]` and `axi2_wvalid` (worst `axi2_awready` into `ahead_q[0]`): most
  of their delay-cell sites hang on the awready and wready port buffers' nets, which also carry setup paths at
  3.3 and -10.7 ps, so the route ECO's guard leaves them (`runs/top_eco_2.rst`). 42 pins over the 0.32 ns slew
  limit at SS (worst 0.353 ns). The clocks check passes: clock pin slew 57.2 ps at TT, port register skew 45.9 ps
  at SS against 47.15 ps. Flat timing of the final netlists (`make check-flat-timing`): setup -36.6 ps at SS,
  -15.0 ps in codec_off, hold -22.9 ps at FF, and slice port skew over 47 ps at 6 port groups of five slices,
  worst +58.5 ps at `u_slice5`'s `out_data[21]` (top-route-12: -68.3 ps at `u_slice5`'s `out_ready`). The global
  route stage's own repair and clock balance stay off: they stopped with EST-0104 and EST-0005 or aborted
  (top-exp-16). The floorplan check misses one item (91.7% of a 5 um window under `u_slice1`'s pins).
- Top routing. The detailed route ends after pass 12 by a stage setting (`drt_end_iteration`, 117 minutes on
  14 threads in top-route-12), still losing a quarter of its markers a pass; no route of the revised top has
  been run to the router's own end. top-route-12 left 406 markers and the route ECO's reroute 419, 392 of them
  at x under 100 um, y = 150 to 165 um, where stream 1's bus to `u_slice3` leaves its band's east end above
  port 0's lane 3, the next placement's target (`runs/top_exp_31.rst`). Sign-off's routing check finds 419
  markers (93 shorts), drc 36 markers of 7 rules and lvs 36 shorts, where the router's markers stand; of the
  router's shorts one joins VSS to a signal net and none joins VDD to VSS. top-exp-32 (the stream 2 leg drawn
  in by rank) has not been routed.
- Top ECO. The ECO stage makes threshold swaps only (`eco_swaps_only`). The route ECO stage after it
  (`flow/top/eco_route.tcl`, in the build since top-eco-2) keeps guides on the changed nets only, so that the
  router works incrementally (with every net's guides, the reroute on top-route-10 started over on the whole top
  and reported over four million markers), and routes in a session of its own. On top-route-12's database it
  moved 3 clock pins to a nearer leaf, moved `slice_enable[5]`, `slice_rst_n[5]`, `out_ready[5]` and
  `out_ready[4]` up one balance buffer (37 to 63 ps earlier at SS), added no clock buffer and 18 delay cells, and
  rerouted 43 nets to 419 markers in 5,138 s; three of its four route attempts stopped on DRT-1231 at the same
  three scan-enable pins as in top-eco-1 (`runs/top_eco_2.rst`). Its first version (top-eco-1,
  `runs/top_eco_1.rst`, scripts of commit `9eb24e1`) met hold but lost 110 ps of setup to stacked delay cells and
  moved the slice port skew to +89.3 ps with clock buffers at the lane enables; its guards now read 3 times a
  cell's delay and 25 ps at the site, 25 ps at the site net's driver, and keep clock buffers off registers at the
  slices' and the top's ports. The sizing, hold-cell and reroute code in `flow/top/eco.tcl` stays in the tree,
  off under `eco_swaps_only` (it last ran, with its reroute, on top-route-10's database with the scripts of
  commit `86464f7`); the hold-cell rule of `eco_sizing.tcl` also serves the global route stage.
- Top sign-off: top-eco-2 gives SIGNOFF OPEN with 23 checks passed, clocks, levels (on the signed-off slice),
  goals (outline 269,671 um2 against 276,000) and crossings among them (`runs/top_eco_2_signoff.txt`). Besides
  the items above, ir misses (VDD 5.42%, VSS 3.37% against the 1.9% share, both in the spine's lowest rows
  along the lower slices; cause not found). The run wrote the top's figures to `runs/signoff.csv`
  (`--record`, which `scripts/run_signoff.sh` passes to the top's sign-off), so record is not applicable in it.
- Project checks on top-eco-2's final netlists under `make signoff` (`runs/top_eco_2_make_signoff.txt`): scan
  flush, acceptance power cycle (all top flops known at every edge after reset), threshold share, clamps,
  reset fan-out, enables, UPF, top IR and every bad input passed; flat timing and the floorplan check failed
  (above).
- Testbench of the codec-off and status repairs: the power_cycle, ring_reset and core_reset runs hold the
  new checks (drain after a disable under back-pressure, idle after an update, status during a core
  reset); they failed on the RTL before the repair (commit `0444115`) and pass now. Broken RTL copies of
  the three repairs are in `make test-bench-bad` (`drain_gate`, `stale_idle`, `reset_view`), which has not
  been run to its end since they were added. The sign-off of top-eco-2 ran the bench of this commit
  (bench 16 of 16 items).
- Finding C10 of the design review is fixed on branch `c10-work` and not in the design. Its slice
  (slice-route-8, `runs/slice_route_8.rst`) met timing but failed sign-off on 11 data slews and on the
  clock of one staging leaf (port skew 66.6 ps, slew 69.5 ps at TT). On branch `eco-work` the slice's
  scripted ECO now clears the slews, checks port-register skew and clock slew at every corner and fails
  on a miss, and swaps the late leaves to SLVT, which leaves 2 port registers over (55.4 ps) and 67.7 ps
  of clock slew, so that branch is not signed off either (`runs/slice_route_8_eco.rst` on the branch). A
  next frame in column order after 20 or more lines of 8 written words still exceeds the latency limit on
  `c10-work` (49 cycles after 32 lines, `+test=frame_column`). In the design the condition of C10
  stands in the specification (Header cache).
- Findings A3 (in part) and A4 of the review of the RTL-time changes are open, each with its covering run
  in the design review; A6 is now covered by the acceptance run on top-route-10's final netlists. For A10 the specification (Latency) derives the slice's worst-case
  latency from the RTL at 20 cycles, equal to the limit, so the limit holds with no margin, and
  `+test=headers` reaches it. The bounds of the steps that lead to it are asserted inside the slice only
  by `make test-slice-checks`, in runs with `out_ready` high since reset, and rest otherwise on the
  reasoning in the specification. Sign-off's bench sees only the ports and checks the 20 cycles. A7 to A9
  are covered by top testbench runs, and A11 and A12 by assertions bound inside the slice (`make test-slice-checks`), which sign-off's bench runs do not include. Findings R12 to R15 are fixed in the RTL and pass their testbench
  runs, and their timing runs wait for a routed top. Limits of those checks: in A8's mid-frame case the
  input stage fills at the edge where the disable takes effect, so only the codec-disable part of the
  run tells a late disable apart; A8's edge is checked in simulation, where the synchronizer takes no
  extra edge; A9's monitor checks the idle cycle between two writes of one slice, but the case of two
  slices with the next write waiting can't be seen at the pins and is only counted; the A7 bad case is a
  wrong expectation, not a broken RTL copy; `make test-bench-bad` is not part of CI, since its nine cases
  took 6 min 19 s on two cores of a shared machine (10.6 minutes of CPU, nearly all of it in the nine
  Verilator builds).
- Weak checks found while the revision was made: the top bench checks AW before W at the transfer, not
  when `wvalid` rises, so a first beat shown early but taken after its AW would pass; the reset runs see
  only the top's ports, so a one-cycle skew between reset copies behind steering-to-slice valid or
  `out_ready` would not show; `make check-enables` measures a wide select by the gate inputs that a net
  reaches, not by multiplexer width, and lists each slice's `out_frame` at 129 gate inputs (the base-pair
  select of the write merge head) without failing on it.
- The slice's clock slew reads 59.9 ps at TT against 60 ps (slice-route-7), with no margin.
- Size: the slice synthesizes to 50,173 cells and the top to 40,275, within sign-off's size check (1.5
  times the planned 56,000 and 34,000), but against the statement's estimates of 28,000 and 17,000 the
  six slices and the top come to about 420,000 placed cells in place of 185,000. The search's equality
  compares and the packer with its ten-word output FIFO take most of the slice. P stays 8, since at P =
  4 the 20-cycle latency cannot be met (specification, choice of P).
- The write merge's port-input selects are library cells placed in the RTL (an inverter and AO22 or AO221
  a bit), since synthesis folded `awready` six to eight gates deep from plain multiplexers. The RTL
  therefore needs the kit's cell models in simulation, and `awready`, `wready` and `bvalid` must be known
  whenever the core is out of reset (interface).
- The top IR figures are the project's own estimate from the bumps. The IR report script found that
  without the slice's Liberty no slice current reaches the top's grid in OpenROAD's analysis, and loading
  it moved the top's VDD drop from 5.1 to 8.5 mV for a reason not found. Sign-off's own help (`signoff help
  layout`, section ir) says that each instance of a hardened block draws its own run's power unless
  `macro_mw` names another figure, so its top ir check counts the slices; no top sign-off run on the
  signed-off slice has shown that figure yet.
- Mutants, slice: 29 of 30 and 18 of 20 (`signoff run signoff/ptc_slice.toml --only mutants -j 1` on commit
  `6bbd29d`, 457 s, the same figures and survivors as on `bf04e38`). Three survive. By the reasoning below
  none of them can change an output of the slice, and for mutant 8 the rule that the reasoning rests on is
  now proven. The testbench may not look inside the slice, so no bench check backs the reasoning for
  mutants 99 and 107. A sequential equivalence proof of both (Yosys miter of the slice with the SRAMs cut
  out and the clock gates taken as enables, ABC `&scorr` and `pdr` from a start of zeros) stayed undecided after
  30 minutes each. A bounded miter of the staging and packer pair against a copy with mutant 99 (ABC `bmc3`,
  start of zeros) reached only 13 cycles after reset in 15 minutes, which is before the first tile can
  start, so it shows nothing.

  The staging invariant that gave a counterexample at cycle 262 was run on the whole slice with the SRAM
  read data free, and neither its model nor the trace was kept, so the trace could not be replayed. The
  question it was meant to answer is settled by a new proof instead: `make prove-staging` (ABC `pdr`, PASS
  in 19 minutes, on files that differ from commit `6bbd29d` only in three comments) proves that every
  staging read is of one of the three tile slots behind the slot being written, on `ptc_stage` and
  `ptc_pack` with every other input free (the search's records, the palette store data, the output and
  header ports, the enable, the header clear and the reset after its first two cycles), the output FIFO and
  burst queue counts cut free and the clock gates modelled as latches on a free-running clock.
  `make prove-staging-bad` asks for two slots and gets a counterexample at step 55, so a read three slots behind
  is reachable. Since the write slot advances by one a tile and only a reset moves it back, slots n and
  n + 8 are never live together, and no reachable state shows the mutant. That last step is reasoning on top of
  the proof, not part of it. The cycle-262 trace therefore most likely came from the earlier model (its free
  read data or the form of its invariant), which can no longer be checked. A direct proof of the mutant,
  with a bank model that records for each address with bit 5 forced high whether its last write had bit 5
  set and requires every read to find its own write, was run outside the make targets and not kept. It
  stayed undecided after 60 minutes of ABC `pdr`. With slots n and n + 1 merged the same model gave a
  counterexample at step 27.

  | mutant | change | reasoning |
  |---|---|---|
  | 8 | staging bank 0 address bit 5 stuck at 1, so tile slots n and n + 8 share their even rows | writes go to the write slot and, by `make prove-staging`, every read is of one of the three slots behind it, so no write meets an unread row of the slot eight away and every read returns the row of its own slot. At the ports up to 9 tiles are in flight in the `stalls` runs, so no port-level bound stands in for this one |
  | 99 | reset value of the packer's `issue_row` 1 in place of 0 | `issue_row` is read only while a tile starts or is packed, and every start loads it with 1 |
  | 107 | `active` and `pending_count` terms of the packer's `busy` stuck at 0 | a waiting or started tile keeps its entry in the mode selector's queue until its first build cycle and in the packer's burst queue from then on, and both hold `sts_idle` low |
- Mutants, top: 30 of 30 and 20 of 20 (`signoff run signoff/ptc_top.toml --only mutants -j 2` on commit
  `5706bdf`, 780 s). The six survivors of the run on `bf04e38` are all caught now. Mutant 90 fails
  `+test=base_update` since frames 2 and 3 were added to that run (design review A7 to A12). The other five
  fail `+test=raw`, whose generated case was changed for them, because the top bench already has the twelve
  runs that sign-off allows. A first run on commit `65c07e2` caught the five but left mutant 13 (the clock
  inverted at the clock gate of line slot 27 of `u_slice0`) surviving, because the new lines of frame 0 had
  taken that slot out of use. Frame 1 of stream 0 now uses it. Before that second run every one of the 50
  drawn mutants was run by hand on sign-off's own mutant netlist with the new bench (`+signoff_mutant=N`),
  and each failed a run. The unmutated bench passes its twelve runs in 11.0 s of simulation
  (`signoff run signoff/ptc_top.toml --only bench -j 2` on `5706bdf`), with the raw figures unchanged (8.016
  cycles a tile at the inputs, 8.062 at the AXI4 ports). Mutant 3 is caught only by the idle status at the
  end of the run, because no tile follows the two markers in slice 3.

  | mutant | change | what catches it |
  |---|---|---|
  | 3 | `u_slice3` mode selector: `count[2]` stuck at 1 in `head_valid` | stream 1 sends only even tiles in frame 2 of `+test=raw`, so slice 3 gets the markers of frames 1 and 2 with no tile between them, and the status reads not idle after the run |
  | 6 | `u_slice4` header cache: tag bit 3 of line slot 10 inverted | frame 2 of `+test=raw` puts slice 4's evicting headers into slot 10, and every write-back goes 256 lines away from its line |
  | 90 | `u_steer2`: `frame_q` stuck at 0 in the term that sets `busy_q[1]`, so base pair 1 is never busy | `+test=base_update`: frame 3 no longer waits for the pair of frame 1, and its writes leave at addresses the run does not expect |
  | 97 | `u_slice5` header cache: the compare of `head_slot` with slot 28 stuck at 0 in `head_slot_count` (the earlier table read the cast `5'(s)` as slot 5) | frame 0 of `+test=raw` fills lines 28 and 29 on slice 5. The count of slot 28 stays at one, so line 28 is written back after line 29, at the end of the frame |
  | 108 | `u_slice0` header cache: `release_line` of line slot 7 stuck at 1, so the slot never holds a line | frame 2 of `+test=raw` puts slice 0's headers into slot 7, none of its header writes is made, and the run times out |
  | 109 | `u_slice1` header cache: `frame` of line slot 23 stuck at 1 | frame 0 of `+test=raw` fills line 23 on slice 1 with frame bit 0, so every header meets a frame conflict and is written back at once as a line of frame 1 |
