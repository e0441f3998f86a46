Top routing
===========

These runs took the top from the clock tree to the merged GDS. Global routing never overflowed (0 tracks, 6%
of the capacity used), so the runs were judged by the limits and the router's markers.

Fanout at the partition outputs
-------------------------------

The first routed top passed sign-off's layout checks, but its timing report held a hold buffer with a fanout
of 12::

  hold6009/X                                8     12     -4 (VIOLATED)

The hold buffer had taken a lane bit from ``u_part3``, which feeds the twelve entries of a lane buffer. The
partition's views carry no fanout limit, and with one set on the design 214 outputs of ``u_part3`` failed
it. Repairing them directly left a few loads on each pin, and since the antenna diodes went beside every gate
that a pin drives, they pushed those nets over the limit again (189 of them at global routing, and 269
buffers to mend them). Each output of ``u_part3`` that the top takes now gets one receiving buffer beside its
pin before the repair, so the pin drives one gate and needs one diode. A second electrical repair after the
hold repair of global routing catches the hold buffers.

===============================  ==============  ==============  ==============
Figure                           First route     Limit on        Receiving
                                                 the design      buffers
===============================  ==============  ==============  ==============
Fanout violations                1 (214 unseen)  0               0
Antenna diodes                   3,566           2,029           919
Setup WNS, slow                  +1.229 ns       +1.269 ns       +1.534 ns
Hold WNS, fast                   +0.103 ns       +0.102 ns       +0.102 ns
Cell area                        286,719 um2     282,293 um2     276,195 um2
===============================  ==============  ==============  ==============

The last column also leaves out the diodes on the 195 tied inputs of ``u_part0``, where the repair had given
each diode a tie cell of its own.

Markers at partition pins
-------------------------

Most runs ended with 2 to 6 router markers, all of one kind::

  violation type: Metal Spacing
    srcs: net:_00225_ inst:u_part3
    bbox = (6874.2800, 721.6400) - (6874.4700, 721.8400) on Layer Metal5

The partition's abstract lays obstructions over every one of its 691 pin shapes. On a few east and west
pins the obstruction covers the inner 0.2 to 0.38 um of the pin, and the top's via or wire end on the pin
then lies 0.03 to 0.19 um from it. Tracks on the partitions' own grid, blockages on Metal2 and Metal4 over the
pins, and routing the marked nets again with a fresh seed all left the same markers. Sign-off's routing
check reads the same abstract and found no violation on any of these layouts, so we left them. A cleaner
abstract would leave the pins free of obstruction.

Final layout
------------

==================================  ==============
Check                               Result
==================================  ==============
placement                           PASS
antenna                             PASS
grid                                PASS
macros                              PASS
routing                             PASS, 0 violations
==================================  ==============

Sign-off ran only these five checks. Timing, electrical limits, DRC, LVS and IR at the top are still open.
