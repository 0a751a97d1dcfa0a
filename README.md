# Edelweissa-PTC

Edelweissa-PTC is a lossless tile encoder for a GPU's display composition path. Three 512-bit
compositor streams feed six identical encoder slices, two per stream. Each slice codes 8x8 RGBA8888
tiles into solid, palette-and-run or raw form at one tile per 8 cycles, and the coded tiles and their
header bytes leave through three 512-bit AXI4 write ports. Configuration and status pass through a
register ring on its own clock. The slices sit on a switched rail (VDDC) behind output clamps, and the
top stays on VDD. The design targets ASAP7 at 1.06 GHz and is built as two levels: the slice
(`ptc_slice`), hardened once and placed six times, and the top (`ptc_top`).

![ptc_top routed](doc/images/ptc_top_routed.png)

The routed top of the revised RTL (run top-route-10, drawn by `make top-picture-routed`): the six slices
in light blue with the top's straps over them, two above and four below the spine, the north-east notch
blocked, compositor pins on the west edge, AXI4 pins along the whole south edge, and ring and scan pins
on the north edge. Its detailed route was capped at nine passes and left 1,336 markers.

![ptc_top placed](doc/images/ptc_top.png)

The placed top of the revised RTL (run top-exp-31, drawn by `make top-picture`): the AXI4 pins spread
along the whole south edge on every third M7 track, the W lanes of the three ports fenced in a row along
the spine's south edge above their pins and filled by rank at 0.35, the clamp banks along the slice
edges, the input stages of streams 0 and 1 in bands at the west edge along the in_data pins of slices 0
and 2, and the stream 2 leg over the in_data pins of slice 4 under the notch; the cells that the fences
and slices displace are spread beside them.

**Status: the slice is signed off; the top is not, so the design is not signed off.** The slice of the
current commit passed `signoff run signoff/ptc_slice.toml` (SIGNOFF PASS, run slice-route-7, built on
commit `64551e0` and recorded with `--record` on commit `226f34d`; the flow and RTL of the slice have
not changed since, apart from its views' make rule). The revised top was routed for the first time on this
commit's flow (run top-route-10: placement top-exp-31, detailed route capped at nine passes with 1,336
markers left, ECO of threshold swaps only, final and GDS). Its sign-off run (`signoff run
signoff/ptc_top.toml`, built on commit `c59224e`) gives SIGNOFF FAIL: setup -95.4 ps at SS on 36 of 29,378
endpoints (top-route-4: -517 ps on 6,055), hold -46.9 ps at FF on 75, 32 pins over the slew limit, 48 shorts
at lvs, 72,953 markers in the routing check and 14 rules in drc, a VDD pin shape cut off from the grid (fixed in the grid
stage since, not yet in a routed top) and the VSS drop. Every miss stands in `signoff/pending` with its
figure, and `runs/top_exp_31.rst` holds the run. `make signoff` has not been run on this commit. RTL freeze
is declared at commit `9b6f986`: later RTL changes need a reason from a report, a review or a failing test,
and the top's changes since carry top-route-4's report and the design review as theirs.

## Targets and results

Each figure names the run that made it (see `runs/runs.rst`). Slack is at the SS corner (0.63 V,
100 C) and hold at the FF corner, with 5% derates and 30 ps of setup uncertainty, on extracted
parasitics. Figures that rest on the SRAMs' typical-only models are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 0.943 ns | setup slack +1.1 ps, hold slack +4.2 ps, 42,220 endpoints | slice-route-7, sign-off |
| core clock, top | 0.943 ns | setup -95.4 ps at SS (36 of 29,378 endpoints, -1.00 ns in all; the stream 2 leg's `full_q` into `u_slice5/in_valid`), hold -28.8 ps at SS, -40.4 ps at TT and -46.9 ps at FF (75 endpoints, -0.97 ns; `axi2_bvalid` into `u_axi2.b_id_q`); missed | top-route-10, sign-off |
| core clock, top, flat | 0.943 ns | setup -79.3 ps at SS, hold -47.0 ps at FF; slice port skew over 47 ps at 8 of 18 slice port groups in func mode at SS (worst +63.1 ps, `u_slice5` outputs); missed | top-route-10, `make check-flat-timing` |
| tile rate (`tile_interval_ratio`) | at most 1.0 at both levels | 1.0 at both levels: 8.000 cycles a tile at P = 8 | slice-route-7, sign-off; top bench, workload run |
| latency, last row in to last beat out | at most 20 cycles | 18 on the workload, 20 worst, which is the derived worst case (specification, Latency) | slice bench, all runs; worst case in `+test=headers` |
| raw tiles at the AXI4 ports | stated | 8.062 cycles a tile a slice, no gap inside a burst with `wready` high | top bench, raw run, on the revised RTL |
| slice size | planned 56,000 cells, sign-off allows 1.5 times | 50,173 synthesized (44,638 counted by sign-off's size check), 58,794 placed | slice-route-7, sign-off |
| top size | planned 34,000 cells, sign-off allows 1.5 times | 40,275 synthesized on the revised RTL, 63,031 at global route | `make top-synth`; top-exp-31 |
| slice outline (`die_area_um2`) | at most 23,800 um2 | 23,188 um2 (172.8 x 134.19 um) | slice-route-7, sign-off goals |
| top outline (`die_area_um2`) | at most 276,000 um2 | 269,671 um2 (735.48 x 366.66 um, the L's bounding box); met | top-route-10, sign-off goals |
| channels between slices | at most 12 um | 10.0 to 10.1 um | top-route-2, `make check-floorplan-top` |
| SLVT share | at most 35% of cells | slice 16.5%, top 0% | slice-route-7; top-exp-7 |
| slice utilization | 53% at the start | 53% at the floorplan, 63.2% routed | slice-route-7 |
| bump split, VDDC to VDD | three to one by count | 32 to 10, VSS 42 | `make top-ir` |
| static IR at workload power | top 1.9%, slice 0.5%; 3% for the path at 1.25 times the power | slice 0.386% (VSS), 0.367% (VDD); top VSS 3.29% (sign-off), own report VDD 5.21%, VDDC 0.49%, VSS 3.27%, at 1.25 times with the slice's drop VDD 6.52%, VDDC 1.08%, VSS 4.57%; missed | slice-route-7, sign-off and `make ir-slice`; top-route-10, sign-off and `make ir-top` (`runs/ir_reports.rst`) |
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
paths and a view's corner through the environment. The top's detailed route ends after pass 8 (`drt_end_iteration`) on 14 threads
(`drt_threads`), and its ECO makes threshold swaps only (`eco_swaps_only`).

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

- Top timing (top-route-10, sign-off, extracted): setup -95.4 ps at SS on 36 endpoints (the stream 2 leg's
  `full_q` into `u_slice5/in_valid`, whose driver stands west of the leg with two repeaters over 222 um, and
  the leg into `u_slice5`'s staging clock-gate enables), hold -46.9 ps at FF on 75 endpoints (port 2's
  `bvalid` into `b_id_q` and `b_valid_q`, `wvalid` and `ahead_q`, which have setup room for no delay cell), 32
  pins over the 0.32 ns slew limit (worst 0.363 ns). Flat timing of the final netlists (`make
  check-flat-timing`): setup -79.3 ps at SS, hold -47.0 ps at FF, and slice port skew over 47 ps at 8 of 18
  slice port groups in func mode at SS (`u_slice2` to `u_slice5`, worst +63.1 ps at `u_slice5`'s outputs).
  The global route stage's own repair and clock balance stay off: they stopped with EST-0104 and EST-0005
  or aborted (top-exp-16). The floorplan check misses one item (92.2% of a 5 um window under `u_slice1`'s
  pins).
- Top routing. top-route-10 (`runs/top_exp_31.rst`) is the first detailed route of the revised top to end:
  capped at nine passes (`DRT_END_ITER=8`, so that the routed database came by a fixed time), 105 minutes on
  14 threads, 43,178 / 17,013 / 3,806 / 1,336 markers after passes 0, 1, 3 and 8 (top-route-9 on the
  previous placement: 69,833 / 34,490 / 18,968 and 15,911 after pass 4). The placement now blocks the fences
  during global placement and spreads the cells that fences and slices displace beside them, which took the
  densest bins after global route from 111% to 102% and cleared the three places where top-route-9's
  markers stood. 1,323 of the 1,336 markers left stand in one strip, 916 of them where stream 1's bus to
  `u_slice3` leaves its band at the band's east end above port 0's lane 3 (x = 80 to 92 um), the next
  placement's target. Sign-off counts 48 shorts (lvs) and, in the drc deck's sampled windows, markers of 14
  rules (and 4 database wires missing from the GDS), most of them V1 enclosure by M2 (47,711, spread over the whole spine) and M3 corner spacing (6,464);
  the enclosure markers are not among the router's own and their cause has not been found. top-exp-32
  (the stream 2 leg drawn in by rank, global route setup -87 ps against -103 ps) is the next candidate and
  has not been routed.
- Top ECO. On top-route-10 the stage's threshold swaps, sizing and hold cells took setup from -111.1 to
  -95.4 ps (total -11.8 to -1.0 ns) and hold at FF total from -1.81 to -0.20 ns, but its reroute of the 306
  moved cells' nets reported over four million markers half-way through the router's first pass and was
  stopped; every net's guides had been read again for the straight AXI4 guides, which may have sent the
  router over every net (not checked). The final database therefore has the swaps only (`ECO_SWAPS_ONLY=1`):
  hold at FF stays at -46.9 ps (-0.97 ns in all).
- Top sign-off: top-route-10 passes the levels check (built on the signed-off slice's views) and the goals
  (outline 269,671 um2 against 276,000), and its routing check finds 72,953 markers of 42 rule items
  (minimum area on M2 to M6 52,291, corner spacing 15,258, 357 shorts), far more than the 1,336 that the
  router, capped at nine passes, reported of its own; why has not been found. It passes the clocks check (clock slew and port register skew; its pending row
  is removed) and gives SIGNOFF FAIL on slack, electrical, lvs, drc, routing and record (above, all in `signoff/pending`), grid (one VDD pin shape on M6 at the east edge, left by the grid stage when it took the
  strip under the lower slices out; the stage now removes it, and the check passes on a copy of the database
  without it) and ir (VSS 3.29% against the 1.9% share; the project's own report puts VDD at 5.2% and VSS at
  3.3%, both in the spine's lowest rows along the lower slices, `runs/ir_reports.rst`, cause not found).
- Project checks on top-route-10's final netlists: scan flush passed (29 chains, `make test-scan-flush`),
  flat timing failed (above); the acceptance power cycle passed (1,200 tiles, all 12,551 top flops known at
  every edge after reset, `make test-acceptance`), and its two bad runs failed as they must.
  `make signoff` from an empty build folder and `--record` runs of the top have not been made.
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
