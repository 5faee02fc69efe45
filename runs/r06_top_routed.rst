r06: the top routed over the partitions' views
==============================================

After r04 the top strip was raised to 55.08 um, so the head and tail memories stand 10.8 um above
lane 0's pins rather than 2.16 (commit 8b2266b), which gives a die of 403.38 x 268.92 um with
channels of 11.2 to 11.7 um. The router's cures of wires over the hardened partitions, which no
limit asks for, were left out at this level (commit f0687a4). The top then routed on M6 and M7
over the lane and join views of r04, with the global route within 1 ps of the clock, and was
streamed to GDS with the partitions inside.

The sign-off command's layout and timing checks on this database (build/signoff/hje_top.flowcheck,
``--only slack,electrical,routing,placement,macros,grid``):

.. code-block:: text

   PASS  placement, macros, grid, routing (0 violations, 0 of 47680 signal nets open)
   FAIL  slack       setup/func/SS +0.013989 ns, u_lane2/out_valid to u_page_writer ... arrival_data[502]
                     hold/func/SS -0.006558 ns, res_tready to u_result_buffer.res_tdata[104]; 2 of 20038 endpoints
                     hold/func/FF -0.003593 ns, rows_tlast to u_steering.rows_done; 3 of 20038 endpoints
   FAIL  electrical  slew/func/SS 3 pins over; worst clock_partition_1/A 0.4386 ns (at most 0.32)
                     port_buffers: scan_out[9] meets logic with no buffer between
   figures: die_area_um2=108477 placed_cells=44277 wire_length_um=671757

Diagnosis and what followed
---------------------------

* Hold: three port paths (res_tready, rows_tlast, scan_in) miss by 3 to 7 ps. The top's repair
  now keeps 10 ps of hold margin as the partitions do (commit 8455c7e).
* Port buffer: scan_out[9] is wired straight from lane 2's pin. Output ports driven by a
  partition's pin now get a buffer of their own at that pin (commit 8455c7e). Rerun to global
  route, the top stands at -2.1 ps setup and +10.0 ps hold with no overflow.
* Slew: the buffers that deliver the partitions' clk pins early drive too much wire.

Not run: the whole sign-off of the top, flat timing on the top's own parasitics, and the levels
check, which needs whole passing runs of the partitions.
