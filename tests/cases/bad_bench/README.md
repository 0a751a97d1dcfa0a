# Bench checks on broken designs

`make test-bench-bad` runs `scripts/run_bench_bad.sh`, which makes a copy of one RTL file with each sed script here,
builds the testbench on it, and passes only if the run fails with the message of the check named below.

| case | change | run | check that must fail |
|---|---|---|---|
| `bases_at_port` | none, the bench expects frame 3 at the bases current when the port took its first beat | top `+test=base_update +bases_at_port` | AW address of frame 3's first write |
| `late_disable` | `pwrctl_late_disable.sed`: `stream_active` falls one edge later after a disable | top `+test=power_cycle` | a beat taken from the third edge after the load of the codec disable |
| `regrant` | `merge_regrant.sed`: the W merge may grant a slice again in the cycle of its last beat | top `+test=workload` | two writes of one slice with no idle W cycle between them |
| `solid_release` | `pack_release.sed`: a row that fills more slots than it reserved releases nothing in place of minus one | slice `+test=mix` with `tb/ptc_slice_checks.sv` | output FIFO count against the slots in use |
| `store_grant` | `store_grant.sed`: a map write is also held in the cycle after a packer read of the palette store | slice `+test=stalls +seed=1` with `tb/ptc_slice_checks.sv` | a map write that waits two cycles |
| `start_hold` | `pack_start_hold.sed`: a tile start is also held in the cycle after an even row is written to staging | slice `+test=headers +seed=3`, bench alone | a tile above the 20-cycle latency limit |
| `start_steps` | `pack_start_hold.sed` | slice `+test=headers +seed=3` with `tb/ptc_slice_checks.sv` | a first staging read more than 3 cycles after the tile's row 7 |
| `row7_wait` | `stage_row7_wait.sed`: a tile's row 7 also waits for a packer read of the other bank | slice `+test=mix` with `tb/ptc_slice_checks.sv` | row 7 more than 5 cycles after the tile's last beat |
| `read_room` | `pack_read_room.sed`: a staging read waits until the output FIFO has two words more than it needs | slice `+test=pal7` with `tb/ptc_slice_checks.sv` | a staging read that waits while `out_ready` has been high |
