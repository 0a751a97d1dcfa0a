# Edelweissa-PTC

Edelweissa-PTC is a lossless tile encoder for a GPU's display composition path. Three 512-bit
compositor streams feed six identical encoder slices, two per stream. Each slice codes 8x8 RGBA8888
tiles into solid, palette-and-run or raw form at one tile per 8 cycles, and the coded tiles and their
header bytes leave through three 512-bit AXI4 write ports. Configuration and status pass through a
register ring on its own clock. The slices sit on a switched rail (VDDC) behind output clamps, and the
top stays on VDD. The design targets ASAP7 at 1.06 GHz and is built as two levels: the slice
(`ptc_slice`), hardened once and placed six times, and the top (`ptc_top`).

![ptc_top routed](doc/images/ptc_top_routed.png)

The routed top (run top-route-4, drawn by `make top-picture-routed`): the six slices in light blue with
the top's M7 straps over them, two above and four below the spine, the north-east notch blocked,
compositor pins on the west edge, AXI4 pins in four groups a port on the south edge, and ring and scan
pins on the north edge.

**Status: neither level of the current flow is signed off.** The slice of the frozen RTL passed `signoff run`
(SIGNOFF PASS, run slice-route-4, judged again on its current GDS, recorded in `runs/signoff.csv`).
`make signoff` has run to its end once, on commit `4b6c694` in two starts from an empty build folder:
both levels were built to GDS and their views and signed off in every mode at SS, TT and FF, and the
project's own checks ran on the final netlists (runs slice-route-5 and top-route-4). The slice failed
the rtl check alone, and the top failed with the misses listed under Open items. On the current commit
the slice (slice-route-6) passes the rtl check and misses the IR drop limit by 0.066 points. Every
sign-off miss stands in `signoff/pending` with its figure. RTL freeze is declared at commit `9b6f986`:
later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Each figure names the run that made it (see `runs/runs.rst`). The slice's figures are from sign-off on
commit `3aec8e7` (judged again on commit `65f8f36`) and the top's from commit `78400f3` (run top-route-3). Slack is at the SS corner (0.63 V, 100 C) and hold at
the FF corner, with 5% derates and 30 ps of setup uncertainty, on extracted parasitics. Figures that
rest on the SRAMs' typical-only models are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 0.943 ns | setup slack +1.0 ps, hold slack +1.3 ps, 42,224 endpoints | slice-route-4, sign-off |
| core clock, slice, current flow | 0.943 ns | setup slack +3.6 ps, hold slack +4.4 ps, 42,220 endpoints (sign-off failed ir) | slice-route-6, sign-off on commit `2a4f6c0` |
| core clock, top | 0.943 ns | setup -517 ps at SS (6,055 of 24,376 endpoints), hold -16 ps at SS and -36 ps at FF; missed | top-route-4, sign-off in `make signoff` |
| tile rate (`tile_interval_ratio`) | at most 1.0 at both levels | 1.0 at both levels: 8.000 cycles a tile at P = 8 | slice and top bench, workload run |
| latency, last row in to last beat out | at most 20 cycles | 18 on the workload, 19 worst (palette tiles) | slice bench, all runs |
| raw tiles at the AXI4 ports | stated | 8.062 cycles a tile a slice (W-limited) | top bench, raw run |
| slice size | ceiling 56,000 cells (plan 28,000) | 49,887 cells synthesized, 58,496 placed | slice-route-4, sign-off |
| top size | ceiling 1.5 times the plan's 17,000 cells | 38,802 synthesized (sign-off's size check passes), 59,465 placed | top-route-3 |
| SLVT share | at most 35% of cells | slice 16.4%, top 0% | slice-route-4, top-route-3 |
| slice utilization | 53% at the start | 53% at the floorplan, 63.2% routed | slice-route-4 |
| channels between slices | at most 12 um | 10.0 to 10.1 um | top-route-2, `make check-floorplan-top` |
| bump split, VDDC to VDD | three to one by count | 32 to 10, VSS 42 | `make top-ir` |
| static IR at workload power | top 1.9%, slice 0.5% | slice 0.43% (VSS), 0.41% (VDD); top VDD 0.83%, VDDC 1.20%, VSS 1.18% (own estimate at placement) | slice-route-4, sign-off; `make top-ir` on top-route-2 |
| slice power | stated | 43.8 mW at TT on the workload | slice-route-4, sign-off |
| mutants | 85% of 30, 70% of 20 in control | slice 29 of 30, 18 of 20; top passes | slice: function checks on commit `e175482`; top-route-3, sign-off |
| coverage | 90% of lines and branches | slice 99.7% and 99.7%, top 100% and 100% | sign-off of each level |

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | what CI runs on every landing, and the project's test command |
| `make test` | reference model self-test, bump split check on a bad input, four-state power-cycle and reset-unknown simulations |
| `make slice-views` | the slice from its RTL to GDS and its hand-off views (LEF, Liberty a corner a session, netlist, SPEF, SDC) in `build/ptc_slice/views` |
| `make top-views` | the top from its RTL to GDS and its hand-off views in `build/ptc_top/views`, on the slice's views |
| `make views` | the hand-off views of both levels |
| `make signoff` | every level to GDS, then `signoff run` at each level and the project's own checks (`scripts/run_signoff.sh`; the slice's sign-off runs beside the top's build, the own checks beside the top's sign-off) |
| `signoff run signoff/ptc_slice.toml` | sign-off of the slice, then `signoff/ptc_top.toml` for the top |
| `make check-flat-timing` | flat timing of the final netlists in every mode at SS and FF, with the skew across every slice port |
| `make test-scan-flush` | shifts a pattern through every scan chain of both final netlists |
| `make test-acceptance` | four-state power cycle of the final netlists |
| `make top-ir`, `make check-upf`, `make check-vt-slice`, `make check-clamps`, `make check-floorplan-top` | static IR from the bumps, the UPF against the layout, SLVT share, clamps on every slice output, floorplan and scan targets |

Each check of the project's own has a `-bad` twin (or a bad run inside it) that must fail. The build folder
`build/` may be a link to a cache folder; every stage reruns when the content of its inputs changes, never
on a date alone. OpenROAD runs at a fixed thread count (8 for the slice's back end, 14 for the top's detailed routing, 4
elsewhere) so that runs repeat exactly.

Tools needed: the `signoff` command installed on this machine (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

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
| `doc/` | specification, interface, design review |
| `runs/` | table and records of the flow runs |

## Open items

Nothing below is signed off. Each item is a miss, a step not run or a weakness, and each sign-off miss
stands in `signoff/pending` with its figure.

- Top sign-off, run top-route-4 (the top of `make signoff` on commit `4b6c694`): a full `signoff run
  signoff/ptc_top.toml -j 8` ran to its end in 14,396 s with SIGNOFF FAIL. Passed: lock, size, design,
  structure, bench, equiv, coverage, rtl, gatesim, mutants, placement, crossings, grid, macros,
  parasitics, corners, exceptions, constrained, sdc, power, ir and goals. Open: slack (setup -517 ps at
  SS, output setup -361 ps, hold -36 ps at FF), electrical (2,213 pins over the 0.32 ns slew limit at
  SS), clocks (59 clock pins over 60 ps at TT, port registers up to 89 ps from the mean), lvs (716
  shorts), routing and drc. Failed: levels, because the slice it was built on failed rtl, and record,
  because setup and hold moved from the recorded top-route-3 figures and no `--record` run has been made
  for this layout. All have rows in `signoff/pending` (see `runs/top_route_4.rst`).
- Top timing on extracted parasitics: setup -416 ps at SS on top-route-2 and -543 ps on top-route-3,
  output setup about -435 ps, hold -114 and -49 ps at SS. Two causes are structural and no repair closes them:
  `axiN_wready` and `cmpN_valid` drive the enables of 50 to 60 leaf copies of a clock gate within their
  470 and 380 ps input budgets, and the clamp enables and the core reset copy each reach some 4,000 data
  inputs across the spine. Both need an RTL change (registered ready into the skid registers' gates,
  and the clamp enable and the reset copy duplicated per slice and per port), which the freeze rule
  allows with this report as its reason. Experiment top-exp-4 made them, without the ready change
  of the W buffer, and they were not taken (below). The third cause is wiring: global
  routing lengthens the wires by 43% over the placed half-perimeter, since the spine's horizontal
  layers are only M2, M4 and M6 below the specification's top signal layer M7, and drivers sized on the
  placement estimate then drive the detours. Setup repair after global routing is off, because it made no
  pass in 8 minutes.
- Top clock tree: balanced on its estimate (33 registers more than 47 ps from the mean), it spreads to
  874 to 1,042 ps once routed, because its leaf nets were detoured on M4. The flow now starts clock
  wires at M5 with leaves of 10 registers and stronger gate copies; on the same placement, at global
  route, this took the clock pins' median slew from 115 to 35 ps and those over 60 ps from 8,110 to
  134. The layout with these changes (top-route-3) was routed: hold improved (-80.8 ps at FF against
  -102.0) but setup is 115 ps worse (-542.5 ps at SS) and the router left 12,078 markers against 9,749
  (see `runs/top_route_3.rst`).
- Top routing: the detailed route stops after two passes and leaves 9,749 (top-route-2) and 12,078
  (top-route-3) DRC markers, in the spine
  along the slices' port edges, where 1,090 slice pins stand on M5 at a 96 nm pitch, and at the west
  pins. The full router had 33,000 violations at its second pass after 43 minutes.
- The global router counts M7 as blocked over the slices while M7 is its top layer, so the top routes
  globally with M8 as its top layer and every M8 track taken away (run top-route-1). No signal wire is
  on M8, but the setting is a workaround.
- The project's own checks on the final netlists of top-route-4 and slice-route-5, in `make signoff`:
  the scan flush, the acceptance power cycle (with its two runs that must fail), the SLVT share, clamps,
  floorplan, UPF and `top-ir` (VDD 0.59%, VDDC 1.20%, VSS 1.14%) passed, each with its bad input
  rejected. Flat timing failed: setup -517.4 ps at SS in `func`, hold -41.6 ps at FF, and slice-port
  skew up to 103.8 ps (`u_slice4` `out_data[178]`) against 47 ps.
- The project's own checks on the final netlists of top-route-2 and slice-route-4: the scan flush passed
  all 29 chains of both levels, and the acceptance power cycle passed (1,200 tiles, 10,140 top flops free
  of unknowns after reset, its runs without reset and with the clamps bypassed failing as they must).
  Flat timing fails in mode `func` at SS: setup -448.7 ps, hold -114.1 ps, and the skew between
  registers on the two sides of the slice ports reaches +157.6 ps at `u_slice4/out_data` and
  -114.4 ps at `u_slice5/rst_n` against 47 ps; 231 drivers had no parasitics. The other modes fail
  alike: `codec_off` at SS as `func`, hold -102.0 ps at FF in `func` and `codec_off`, and in `shift`
  hold -8.9 ps at SS and -19.8 ps at FF with slice-port skew up to +84.1 ps. Its bad inputs were run on
  these netlists: the copy with a loaded `u_slice3` clock fails with that slice's port skew at +273.4
  and -314.4 ps (the others stay within 157.6 ps), and a missing slice SPEF stops the run. Since the
  good netlists fail too, that bad run shows the check's reach only through its figures. On top-route-3's
  netlist the scan flush passed all 29 chains and the acceptance power cycle passed (its runs without
  reset and with the clamps bypassed failing); flat timing fails in every session, in `func` at SS with
  setup -542.5 ps, hold -49.4 ps and slice-port skew up to +144.5 ps, and in `shift` with hold -46.8 ps
  at FF.
- `make signoff` on commit `4b6c694` ran in two starts. The first, with an empty build folder, built
  both levels to their views (8,142 s for the slice, 11,577 s for the top) and signed off the slice, and
  was then stopped for time. The second, in the same folder, took every built stage unchanged and ran
  both sign-offs and the own checks (16,814 s): 18 steps passed and 3 failed (the slice's sign-off, the
  top's sign-off and flat timing). Its top was built on the views of slice-route-5, so the fix in
  slice-route-6 has not yet been through the top. CI runs the flow to placement and the function
  sign-off of both levels.
- Slice IR drop, slice-route-6: 0.566% on VSS and 0.544% on VDD at `clkbuf_u_store_u_macro` against
  0.5%. Slice-route-5 read 0.41% at the same buffer with the same power. The buffer now stands at the
  end of its row against the SRAM (how the rail is fed there was not read). No fix has been made, so the
  row `ptc_slice:ir` stands in `signoff/pending`. The rtl check of slice-route-5
  (656 registers unpaired in `u_search`) is fixed: synthesis had merged neighbouring words of the
  register arrays and named their flops after the merged word, and now maps the arrays to flops first
  (`runs/slice_route_6.rst`).
- Experiment top-exp-4 (`runs/top_exp_4.rst`, patch `runs/top_exp_4.patch`) made the RTL changes
  named under top timing above for the clamp enables, the core reset and the skid registers, and placed the port
  buffers over their pins. At global route it took the top's total negative slack from -685 to
  -374 ns. The worst path got no better (-511 against -498 ps), and hold and overflow got worse, so
  the changes were not taken into the design. `axiK_wready` still reaches the W buffer's clock-gate
  enables.
- Experiment top-exp-5 (`runs/top_exp_5.rst`) changed the top's flow only: port and scan buffers at the
  spine edge across from their pins, the SDC read on the parasitics it is judged on, and a slice clock
  trunk of BUFx16f every 120 um. At global route the scan outputs and most W output paths closed, but the
  worst path (-489 ps, a clamp enable) and the total (-723 ns) are held by the classes that need the
  RTL, and hold at FF went from -35.4 to -66.5 ps with a wider clock spread. On branch `top-timing` the
  RTL of top-exp-4 and a W buffer of two entries, on which `wready` moves only the read pointer, have
  been made and pass `make test`, the bench, design and coverage checks of sign-off and `check-upf`.
  Experiment top-exp-6 (`runs/top_exp_6.rst`) took them only to placement, where the new `wready` paths
  into the W buffer's control flops miss by up to 90 ps with ideal clocks. The tree and global route of
  this RTL have not run.
- Size: the slice synthesizes to 49,887 cells and the top to 38,808, against the statement's estimates
  of 28,000 and 17,000, so six slices and the top come to about 408,000 placed cells in place of
  185,000. The search's equality compares and the packer with its 10-word output FIFO take most of
  the slice. P stays 8, since at P = 4 the 20-cycle latency cannot be met (specification, choice of P).
- Finding C10 of the design review is open: a frame end that leaves 20 or more valid header lines,
  followed at once by raw tiles, breaks the 20-cycle latency. The specification states the condition.
- Mutants: `signoff run signoff/ptc_slice.toml --only design,bench,coverage,mutants` on commit `e175482`
  passed, with 29 of 30 and 18 of 20 caught and 99.7% of lines and branches covered. The two header-cache
  mutants that survived before are now caught: `head_slot_written` bit 5 lost in slot 29 by the
  `headers` run (case `slice_lines`, header line 0177d differs in word 5) and `line_slot != 5'(s)` stuck
  at 1 in slot 15 by the `frames` run (frames of one tile back to back, tile 333ec at 21 cycles against
  20). The new phases passed on the final netlist in slice-route-6's gatesim (24 of 24). Three mutants survive. Each
  is reasoned below to change no output, which is not a proof: the prover did not decide them in its
  time, and the testbench may not look inside the slice, so no bench check backs the reasoning.

  | mutant | change | reasoning |
  |---|---|---|
  | 8 | staging bank 0 address bit 5 stuck at 1, so tile slots n and n + 8 share their even rows | a tile's slot is live from its row 0 write to its last staging read, and row 0 is written only while fewer than two tiles wait for the packer, so at most four consecutive slots are live (one written, two waiting, one read). At the ports up to 9 tiles are in flight in the `stalls` runs, so no port-level bound stands in for this one |
  | 99 | reset value of the packer's `issue_row` 1 in place of 0 | `issue_row` is read only while a tile starts or is packed, and every start loads it with 1 |
  | 107 | `active` and `pending_count` terms of the packer's `busy` stuck at 0 | a waiting or started tile keeps its entry in the mode selector's queue until its first build cycle and in the packer's burst queue from then on, and both hold `sts_idle` low |
- Synthesis merges the three ports' `bready` registers into one flop. The architecture changes made while
  the RTL was written (index map in the palette store, ten-word output FIFO, port buffers) have not had a
  design review of their own.
