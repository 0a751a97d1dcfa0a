top-route-6: detailed route of top-exp-26
=========================================

top-exp-26's global route (overflow 176 in the router's table, 1 in its congestion report; setup -122.1 ps
at SS, -180.1 ps after the stage's reroute) went through the committed detailed-route stage on 14 threads,
with a marker report after every pass. Timing was not close enough for a sign-off candidate, so the run was
judged on its markers.

.. list-table::
   :header-rows: 1

   * - pass
     - top-route-5 (top-exp-16)
     - top-route-6 (top-exp-26)
   * - 0
     - 109,028 markers, 37.5 minutes
     - 86,655 markers, 31.3 minutes, 24.8 GB
   * - 1
     - 69,776 markers, 41.8 minutes
     - 46,740 markers, 43.4 minutes, 25.7 GB
   * - 2
     - not run
     - 44,502 markers, 24.2 minutes
   * - 3
     - not run
     - 25,451 markers, 49.9 minutes

Marker map after pass 1
-----------------------

The router's report after pass 1 lists 34,813 markers (at most 10,000 of a kind, so shorts and end-of-line
keep-out are cut off, and the counts below compare only roughly), against 41,152 in top-route-5:

.. list-table::
   :header-rows: 1

   * - area
     - top-route-5
     - top-route-6
   * - x = 0 to 50 um (the west edge)
     - 20,667
     - 5,286
   * - spine's south edge, y = 140 to 160 um (the west corner's lower half included)
     - 28,671
     - 28,118
   * - x = 100 to 200 um (port 0's lanes 4 to 7 over ``u_slice2``'s out_data pins)
     - 6,660
     - 10,245
   * - x = 500 to 550 um (port 2's lanes 2 and 3 over ``u_slice4``'s out_data pins)
     - 3,323
     - 4,865

The input stage bands took the west corner from half of the listed markers to a sixth. What is left stands
almost entirely in the 20 um above the lower slices' top edge, where each slice's 512 out_data pins rise
through its clamp bank (y = 139.3 to 142.3 um) into the W lanes just above (y = 142.3 to 156 um). The nets
named there are the clamp outputs (``g_clamp[k].u_clamp.data_out``, 918 of the markers between x = 100 and
200 um), the supplies, the AXI4 W port nets and the lanes' gated clocks and gate enables, mostly shorts and
end-of-line rules on M2 to M4. The bins there are filled to 0.8 to 0.93 (top-exp-26 after global route),
with clamp gates, the BUFx6f repeaters behind them, the lanes' entries and their multiplexers. The next
placement must thin that strip: more room between each clamp bank and the W lanes above it, and the lanes'
entries spread over more rows.

After pass 3 the report lists 24,182 markers, 20,841 of them at y = 140 to 160 um: the same strip above
the lower slices, most at x = 100 to 200 um (8,275) and 500 to 550 um (3,162). The only other cluster is at
the west edge in the bottom rows of stream 0's band and below it (2,047 markers at x = 0 to 20 um,
y = 200 to 220 um), where stream 0's pins meet the band. A pass removed 46% of the markers in pass 1, 5% in
pass 2 and 43% in pass 3, so the route would have needed several more passes of 25 to 50 minutes.

W outputs
---------

In the global route 437 of the 1,536 W nets run on M2 to M6 for more than 20 um below the spine, along the
lower slices' edges and the margin under them, rather than straight across the slice on M7 (450 in
top-exp-16). ``axi0_wdata[357]`` is one: from its pin at x = 134.2 um it runs east in the margin to x = 178.7 um
and up the edge of ``u_slice2`` on M3, while its port buffer stands straight above the pin. The M7 straps over
the slice leave 4.2 um between pairs there, and the pin is on a free track, so the cause of the detour is not
yet known.

Not run
-------

The route was stopped in pass 4, at the end of the session's time, so there is no routed database, no extracted timing, no ECO and no
sign-off run of the revised top.
