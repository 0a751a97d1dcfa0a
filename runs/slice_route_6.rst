slice-route-6: register arrays named by word, and the rtl check passes
========================================================================

This run rebuilt the slice from its RTL to its hand-off views on commit ``2a4f6c0`` (``make
slice-views``, then ``signoff run signoff/ptc_slice.toml -j 4``). The testbench of commit ``808afc7``
was in the checkout when sign-off ran, with the new phases of the ``frames`` and ``headers`` runs.

Cause and fix
-------------

The rtl check of slice-route-5 listed 64 final-netlist registers without a partner, such as
``u_search.s2_pixel[0][32]_reg``, a name that the RTL does not hold (``s2_pixel`` has 32-bit words).
The five arrays of registers in ``ptc_search`` (``s2_pixel``, ``s2_hit_palette``, ``s2_hit_previous``,
``s2_duplicate``, ``s3_index``) reach Yosys as memories. The memory passes inside ``synth`` merged
neighbouring words into wider ones before mapping them to flops, so each flop took the name of the
merged word: ``s2_pixel[0][32]`` is ``s2_pixel[1][0]``, whose D pin is ``row_data[32]``. In the
synthesized netlist the check still paired these flops through their net names. In the final netlist
the back end had renamed those nets (``net8867`` at the D pin of ``s2_pixel[0][32]_reg``), and the
flops' own names then paired them with the wrong RTL registers.

Synthesis now maps the arrays to flops right after elaboration (``memory_collect``, ``memory_map``),
so every word keeps its index. The synthesized netlist of this commit holds no flop named after a
merged word, and ``s2_pixel[1][0]_reg`` takes ``row_data[32]``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice-route-5
     - slice-route-6
   * - synthesized cells (``ptc_search``, ``ptc_runcode``)
     - 49,887 (18,084, 5,810)
     - 50,173 (18,219, 6,004)
   * - global route, after repair: setup at SS, hold at FF (ps)
     - +11.8, +8.0
     - +1.7, +7.9
   * - detailed route
     - 85 min, 20.7 GB peak, 0 markers
     - 84 min, 21.4 GB peak, 0 markers
   * - routed, before the ECO: setup at SS, hold at FF (ps)
     - -16.9, +2.4
     - -9.1, +2.4
   * - ECO
     - 78 cells swapped for setup, 4 to RVT for hold
     - 32 cells swapped for setup, 2 to RVT for hold
   * - sign-off: setup at SS, hold at FF (ps)
     - +0.5, +4.7
     - +3.6, +4.4
   * - standard cells, area, SLVT share
     - 58,372, 9,156.7 um2, 16.3%
     - 58,731, 9,207.8 um2, 16.4%
   * - static IR drop at workload power
     - 0.43%
     - 0.566% (VSS), 0.544% (VDD)
   * - power at TT
     - 43.58 mW
     - 43.64 mW

The first detailed route was stopped by the kernel for lack of memory after 31 minutes, while the
top's sign-off and the project's flat timing ran beside it. It was started again from the global
route's database.

Sign-off (2,518 s to its last check)::

   SIGNOFF FAIL ptc_slice (not signed off): 27 passed; failed: rtl, ir; not applicable: frozen, antenna,
   rebuilt, levels, faults
   setup_slack_ns=0.003602 hold_slack_ns=0.00437 timed_endpoints=42220 power_mw=43.638
   cell_area_um2=9207.8 synth_cells=50173

The rtl check proved every register, and failed only because the row ``ptc_slice:rtl`` still stood in
``signoff/pending`` with nothing under it. That row is now removed. Bench (15 of 15), gatesim (24 of
24, the new phases included), coverage, mutants, drc, lvs, slack, electrical and clocks passed.

The ir check failed: 3.96 mV (0.566%) on VSS and 3.81 mV (0.544%) on VDD, both at
``clkbuf_u_store_u_macro``, the BUFx8 that hangs ``u_store``'s SRAM on the register tree, against
0.5%. The same buffer was the worst point in slice-route-5 as well (2.85 mV on VDD, 0.41%), and the power
is within 0.2%. Read from sign-off's ``VDD.voltage.csv``: the buffer now stands one row higher, at
y = 133.11 um, beside the end cell of its row (``PHY_EDGE_ROW_488_2_Right_614``), where the row stops against the
SRAM. How the rail is fed there was not read. The floorplan grew by 76 um2 with the synthesized area, which moved the rows
around the SRAM. No fix has been made or run. Keeping the SRAMs' clock buffers off the row ends at the
macro edge, or a strap over that corner, would address it. The miss stands in
``signoff/pending`` as ``ptc_slice:ir``. This slice's views have not been given to the top: the top of
``make signoff`` (top-route-4) was built on slice-route-5.
