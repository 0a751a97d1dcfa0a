# Bench checks on broken designs

`make test-bench-bad` runs `scripts/run_bench_bad.sh`, which makes a copy of one RTL file with each sed script here,
builds the testbench on it, and passes only if the run fails with the message of the check named below.

| case | change | run | check that must fail |
|---|---|---|---|
| `bases_at_port` | none, the bench expects frame 3 at the bases current when the port took its first beat | top `+test=base_update +bases_at_port` | AW address of frame 3's first write |
| `late_disable` | `pwrctl_late_disable.sed`: `stream_active` falls one edge later after a disable | top `+test=power_cycle` | a beat taken from the third edge after the load of the codec disable |
| `regrant` | `merge_regrant.sed`: the W merge may grant a slice again in the cycle of its last beat | top `+test=workload` | two writes of one slice with no idle W cycle between them |
| `drain_gate` | `pwrctl_enable_gate.sed`: each slice's `cfg_enable` follows `codec_enable` and its stream's enable | top `+test=power_cycle` | a frame whose last beats are in the top at the disable never reaches `frame_done` (stream 2 named) |
| `stale_idle` | `ring_stale_idle.sed`: the ring shows the idle bit of the last snapshot, also before one taken after the core's load of an update | top `+test=ring_reset` | a capture after the codec disable reads idle 1 with the tile's writes outstanding |
| `reset_view` | `ring_reset_view.sed`: the ring keeps loading snapshots and its counts and idle while the core is in reset | top `+test=core_reset` | a capture 40 `clk_ring` cycles into a core reset shows the tile count of before the reset |
| `solid_release` | `pack_release.sed`: a row that fills more slots than it reserved releases nothing in place of minus one | slice `+test=mix` with `tb/ptc_slice_checks.sv` | output FIFO count against the slots in use |
| `store_grant` | `store_grant.sed`: a map write is also held in the cycle after a packer read of the palette store | slice `+test=stalls +seed=1` with `tb/ptc_slice_checks.sv` | a map write that waits two cycles |
| `start_hold` | `pack_start_hold.sed`: a tile start is also held in the cycle after an even row is written to staging | slice `+test=headers +seed=3`, bench alone | a tile above the 20-cycle latency limit |
| `start_steps` | `pack_start_hold.sed` | slice `+test=headers +seed=3` with `tb/ptc_slice_checks.sv` | a first staging read more than 3 cycles after the tile's row 7 |
| `row7_wait` | `stage_row7_wait.sed`: a tile's row 7 also waits for a packer read of the other bank | slice `+test=mix` with `tb/ptc_slice_checks.sv` | row 7 more than 5 cycles after the tile's last beat |
| `read_room` | `pack_read_room.sed`: a staging read waits until the output FIFO has two words more than it needs | slice `+test=pal7` with `tb/ptc_slice_checks.sv` | a staging read that waits while `out_ready` has been high |
