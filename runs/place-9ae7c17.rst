Run place-9ae7c17: near pins between the queues, soft blockages in the pin channels
==================================================================================

Trial-3 had left 944 overflow in the global-route estimate after detailed placement (M6 521,
M4 353), nearly all horizontal, at x 60 to 80 um and y 0 to 80 um on the east side of the
near queue. The congestion report named the near port's read data and the near queue SRAMs'
read data::

    violation type: Horizontal congestion
        srcs: net:near_rdata[210] net:near_rdata[195] ... net:u_near_queue.gen_data\[1\].u_data_ram.read_data\[26\]
        comment: capacity:6 usage:7 overflow:1
        bbox = (66.1200, 27.3600) - (66.6900, 27.9300)

The near pins had been spread along the south edge from 5% of the core's side to the inner
corner, so about half of them lay under the near queue's SRAMs. Their wires had to leave
sideways on M4 and M6 past the macros, which crowded the same band that the SRAMs' read data
used on its way east. The pins now lie between the two queues, from 2 um past the near
queue's keep-out to 2 um before the far queue's, on M3, M5 and M7. The placer had also filled
the 10.8 um pin channels between facing SRAMs with logic, so each channel got a soft placement
blockage. The same run was the first with stitched scan chains (16 chains, one clock each).

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-3 (1eea3d9)
     - place-9ae7c17
   * - cells after repair
     - 103,301
     - 103,250
   * - WNS ``clk`` / ``reg_clk`` after detailed placement (ps)
     - +26.5 / +607.3
     - +26.5 / +455.3
   * - global-route estimate overflow, total (M4, M6)
     - 944 (353, 521)
     - 74 (33, 31)
   * - utilization on the L, netlist cells and SRAMs
     - 51.8%
     - 52.1%

The floorplan check passed on the placed database with every chain traced from
``scan_in`` to ``scan_out`` on one clock (15 chains of 1,580 or 1,581 flops on ``clk``, one of
186 on ``reg_clk``). The full global route after the clock tree and repair (run route-1)
converged to no overflow.
