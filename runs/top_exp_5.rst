top-exp-5: port buffers at the spine edge, the SDC read on its parasitics and a faster slice trunk
==================================================================================================

This experiment changes only the top's flow (commit ``d220cfb`` on branch ``top-timing``) and keeps the RTL of top-route-4. It is not in the design. ``runs/top_exp_6.patch`` holds its flow changes together with those of top-exp-6. It was
built from synthesis to global route with ``make top-global-route`` on the slice views of top-route-4
(4 threads, 4,334 s) and is judged against top-route-4 at the same stage.

Causes
------

Read on top-route-4's routed database, 2,352 of its 6,569 failing endpoints start at the core reset
(-263 ns of the -799 ns at SS), 1,211 at the clamp enables (-199 ns), 372 at ``axiK_wready`` (-102 ns)
and 1,145 at the compositor data inputs (-77 ns). The worst path is of none of these classes.

``scan_out[27]`` is driven by a buffer that the stitch stage put beside the chain's last flop, at
(673, 141) um, while the pin stands on the north edge at (359, 366) um. The 538 um wire was never
repaired, because a port has no slew limit and the buffer's own output pin met its limit.

::

     1  102.69   66.84   45.62 1161.72 ^ scan_out_buffer_27/Y (BUFx6f_ASAP7_75t_L)
               2935.05  976.04 2137.77 ^ scan_out[27] (out)

The AXI4 outputs have the same fault. ``output29704`` drives 82.5 fF to ``axi0_wdata[229]`` with 478 ps of
wire delay at sign-off parasitics, because the placer left the port buffers beside the registers.

The port budgets count from a register chosen when the SDC is read. The tree and global-route stages read
it before their parasitics, so the register chosen in top-route-4 (``u_axi1.skid_data_n_q[102]``) stood at
916 ps against a mean of 867 ps at global route. Every input was timed 50 ps late and every output 50 ps
early, where sign-off, which reads the SDC after extraction, chooses a register at the mean.

The registers' clock latency (mean 867 ps at SS) is the slices' lead (264 ps) on top of the slice pins'
own latency, 575 to 598 ps. Of that, the trunk to the far slices took ten BUFx12 stages of about 42 ps,
set 60 um apart, and the registers then needed eight BUFx4 (262 ps) at their root to stay behind the
slices. The lead itself is needed. The trunk's share is not.

Changes
-------

- Every north and south port buffer stands at the spine edge straight across from its pin after
  ``buffer_ports`` (1,909 buffers), so the wire over the slice is one straight M7 wire and the rest of
  the net, in the spine, is repaired.
- The scan chains' port buffers stand at the spine edge under their north pins, so that the long part
  of the chain end's net lies in the spine.
- The tree stage reads the SDC after its parasitics, and the global-route stage after its global
  routing, as sign-off does.
- The slice clock trunk uses BUFx16f every 120 um.

Results
-------

At global route, after the stage's incremental reroute, at SS and FF:

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-4
     - top-exp-5
   * - setup WNS at SS after the tree's repair
     - -322.5 ps (TNS -180.9 ns)
     - -315.5 ps (TNS -146.2 ns)
   * - setup WNS at SS at global route
     - -498.4 ps (TNS -684.5 ns)
     - -489.4 ps (TNS -723.0 ns)
   * - failing endpoints at global route
     - not counted
     - 5,956
   * - hold at SS / FF
     - -11.5 / -35.4 ps
     - -33.0 / -66.5 ps
   * - worst path
     - ``slice_enable[5]`` to ``scan_out[27]``, -498.4 ps
     - ``u_pwrctl.clamp_q[2]`` to ``u_axi1.wdata_n_q[20]``, -489.4 ps
   * - ``axi2_wready`` to ``u_axi2.u_skid_gate`` enables
     - -411.4 ps
     - -418.6 ps
   * - slice clock pins at SS, tree stage
     - 575 to 598 ps
     - 472 to 493 ps
   * - register clock latency at SS, global route
     - mean 866.7 ps, 803.8 to 963.3
     - mean 817.4 ps, 760.9 to 916.8
   * - registers more than 5% of the period from the mean at SS
     - 338 of 9,479
     - 1,039 of 9,479
   * - clock pins over 60 ps of slew
     - 121
     - 131
   * - global-route overflow, first pass (M6) and after the reroute
     - 160 (156), 0
     - 272 (267), 0
   * - wire length
     - 2.208 m
     - 2.175 m
   * - standard cells
     - 59,178, 9,305.7 um2
     - 57,189, 9,002.0 um2

The scan outputs no longer fail: no failing path starts at any chain's last flop. Paths from the W
output registers to the AXI4 pins fail at 182 endpoints (-8.8 ns, worst -262 ps), against 540
(-35.5 ns, worst -337 ps) in top-route-4's routed database, whose figure at global route was not kept.
The failing endpoints by startpoint:

.. list-table::
   :header-rows: 1

   * - startpoint
     - endpoints
     - total (ns)
     - worst (ps)
   * - core reset copy
     - 1,798
     - -212.2
     - -309.5
   * - clamp enables
     - 1,336
     - -180.4
     - -489.4
   * - ``axiK_wready``
     - 372
     - -100.2
     - -418.6
   * - ``u_axi0`` registers
     - 980
     - -72.3
     - -307.7
   * - ``cmpK_data``
     - 765
     - -48.3
     - -238.3
   * - ``u_axi2`` registers
     - 310
     - -44.6
     - -326.4

The worst path and the total now belong to the three classes that need the RTL. The top-route-4
figures rest on the late reference register, so this run's inputs gain about 50 ps and its outputs lose
as much in the comparison. The register latency fell by only 50 ps, since the tree below the root
(about 480 ps, 190 of it in balancing buffers) is unchanged, and the spread grew. Ungated registers
stand up to 160 ps after the gated ones (``u_pwrctl.clamp_q[2]`` at 898 ps, the copy of ``u_axi1.u_w_gate``
that clocks ``wdata_n_q[20]`` at 740 ps, both as timed for setup), which also worsened hold at FF, between ``data_base`` and
``u_axi1.base_q``.

Not run: detailed routing, sign-off and the project's own checks. The endpoint list of this run
(``reports/global_route_endpoints.txt``) names the endpoints by pointer, since the stage read a draft
of that report, so the table groups by startpoint only.
