Static IR reports
=================

Static drop of every rail at the workload power (six slices coding 15-colour noise tiles back to back, the
SRAMs at 2.5 and 0.8 mW), made by ``make ir-slice`` and ``make ir-top`` (``flow/common/ir_report.py``), each
with its worst powered instance and the figure scaled to 1.25 times the power. The instance powers come from
sign-off's power run of each level (``power/instances.tsv`` in its output folder). The voltage maps are the
report script's own PNG files; the colour bar runs from no drop (blue) to the rail's worst drop (red).

Slice (slice-route-7)
---------------------

Database ``build/ptc_slice/6_final.odb`` of slice-route-7, power table of its sign-off run, TT at 0.70 V.
In the slice the switched rail is named ``VDD``; at the top it is ``VDDC``.

.. code-block:: text

   ptc_slice static drop at the workload power, TT, 0.70 V
   power       43.53 mW, of which 8.30 mW for the memories as specified

   rail   power mW   drop mV   drop %  at 1.25x %   share %  worst powered instance (layer, x, y, mV)
   VDD       43.50     2.570    0.367       0.459      0.50  place10468 (M1, 41.202, 53.730, 2.566)
   VSS       43.50     2.700    0.386       0.482      0.50  u_hdrcache.u_ram.u_macro (M1, 167.540, 62.928, 2.698)

Both rails stay under the slice's 0.5% share at 1.25 times the power (0.459% and 0.482%), against the
specification's 3% for the whole path.

.. figure:: ../doc/images/ir_slice_vdd.png

   ptc_slice VDD (VDDC at the top), slice-route-7, 43.5 mW: colour bar 0 to 2.57 mV.

.. figure:: ../doc/images/ir_slice_vss.png

   ptc_slice VSS, slice-route-7, 43.5 mW: colour bar 0 to 2.70 mV.

Top (top-route-10)
------------------

Database of top-route-10 (``6_final.odb``) with one change made for this report only: the VDD pin shape
that the grid stage left on M6 at the east edge, with nothing under it, was taken out of a copy, since the
drop analysis stops on it (PSM-0069, the cut-off shape that sign-off's grid check reports). The grid stage
now removes that shape itself (``flow/top/pdn.tcl``), and sign-off's grid check passes on the copy
(``signoff run signoff/ptc_top.toml --only grid``, 9 of 9 items). Power table of top-route-10's sign-off
run, with each slice at the 43.53 mW of its own report; TT at 0.70 V.

.. code-block:: text

   ptc_top static drop at the workload power, TT, 0.70 V
   power       309.27 mW, of which 261.17 mW for the slices from their own report

   rail   power mW   drop mV   drop %  at 1.25x %   share %  worst powered instance (layer, x, y, mV)
   VDD       48.10    36.500    5.214       6.518      1.90  output33631 (M1, 48.114, 142.290, 36.465)
   VDDC     261.00     3.460    0.494       0.618      1.90  u_slice2 (M1, 93.456, 71.463, 3.463)
   VSS      309.00    22.900    3.271       4.089      1.90  g_clamp[4].u_clamp.g_gate[419].u_gate (M1, 498.798, 140.940, 22.876)

   rail    top drop %   slice drop %       sum %  at 1.25x %  target %
   VDD          5.214              -       5.214       6.518       3.0
   VDDC         0.494    0.367 (VDD)       0.861       1.077       3.0
   VSS          3.271    0.386 (VSS)       3.657       4.571       3.0

VDDC meets the specification's 3% with the slice's own drop added (1.08% at 1.25 times the power). VDD and VSS
miss it (6.5% and 4.6% at 1.25 times). In both maps the drop stands in the spine's lowest rows along the
lower slices' port edges (the clamp banks and the port buffers over the AXI4 pins), in segments between the
strap columns, while most of the spine stays in the lowest quarter of the colour bar. Sign-off's own ir check
on the unchanged database reads VSS at 3.29% (23.1 mV at ``g_clamp[4].u_clamp.g_gate[366].u_gate``, against
its 1.9% share) and stops on VDD (not in one piece). top-route-4's estimate was VDD 0.59%, VDDC 1.20% and
VSS 1.14% on the earlier RTL and grid; the cause of the rise in those rows has not been found.

.. figure:: ../doc/images/ir_top_vdd.png

   ptc_top VDD, top-route-10, 48.1 mW: colour bar 0 to 36.50 mV.

.. figure:: ../doc/images/ir_top_vddc.png

   ptc_top VDDC, top-route-10, 261.0 mW: colour bar 0 to 3.46 mV.

.. figure:: ../doc/images/ir_top_vss.png

   ptc_top VSS, top-route-10, 309.0 mW: colour bar 0 to 22.90 mV.
