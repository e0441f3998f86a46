Partition sign-off: electrical limits
=====================================

The first sign-off of the routed ``sdf_part`` (slack, electrical limits and routing) passed slack
(+0.073 ns setup, +0.036 ns hold) and routing, and failed 11 of the 19 electrical items.

::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_blk1.u_corr.u_sram.u_sram/A_DIN[42] 0.7063 ns (at most 0.5952)
  fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_blk0.u_corr.u_sram.u_sram/A_DOUT[1] 79.42 fF (at most 64)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[8]

The SRAM views give the read data pins' capacitance limit as 6.4e-14 in a library whose unit is the
picofarad. The flow's timer read that as 0.064 aF, found all 256 read data pins over it, and could repair
none of them. Sign-off reads 64 fF. The flow now reads run-time copies of the views with 0.064 pF. Repair
also aims 20 % inside the slew and capacitance limits (``SLEW_MARGIN``, ``CAP_MARGIN``), because the
maximum-RC extraction at sign-off reads long nets slower than the flow's estimate. The scan stitching put
``scan_in[8]`` straight on the first flip-flop of chain 8. Each chain input now gets a buffer at its port.

The second sign-off still failed two pins. A write data net, which runs from band A through a gap to the
table in band B, reached ``A_DIN[17]`` with 0.76 ns of slew, and the port buffer of
``lane_out_data[78]`` had been placed 1.1 mm from its port (315.8 fF on a ``sg13g2_buf_1``). The flow now
repairs slew and capacitance once more on the extracted routes after detailed routing, aiming 40 % inside
the slew limit, and routes again only the nets whose pins changed. In the final run that added 67 buffers
on 52 nets and rerouted 134 nets, with no router violation.

=================================  ===============  ===============  ===============
Sign-off                           First            Second           Third
=================================  ===============  ===============  ===============
Electrical items passed            8 of 19          11 of 19         19 of 19
Setup slack, slow                  +0.073 ns        +0.205 ns        +0.205 ns
Hold slack, fast                   +0.036 ns        +0.049 ns        +0.034 ns
Router violations                  0                0                0
=================================  ===============  ===============  ===============

Only slack, electrical limits and routing were run here, with placement, grid, macros, antennas and
clocks in a separate partial run, which also passed. DRC, LVS, power and IR drop are unchecked.
