Runs
====

Setup is read at the slow corner and hold at the fast corner. Before detailed routing the wires are
estimated, after it they are extracted. Overflow is the global router's total, in tracks, and DRC the
detailed router's or sign-off's count of violations. Area is the standard-cell area without fill. For the
run with route capacity by region, timing is that of its global route, because its routed reading had no
wire load.

==============================================  ==============  ========  ========  =========  ========  =======  ==========
Run                                             Stage reached   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC      Area (um2)
==============================================  ==============  ========  ========  =========  ========  =======  ==========
``sdf_part``, ring clock chain on the tree      clock tree      +0.017    0         +0.093     not run   not run  463,674
``sdf_part``, ring clock chain off the tree     clock tree      +0.004    0         +0.097     not run   not run  463,013
``sdf_part``, floorplan's route adjustments     global route    +0.191    0         +0.099     5,824     not run  470,661
``sdf_part``, route capacity by region          detailed route  +0.138    0         +0.078     3         0        469,801
``sdf_part``, estimates by extraction rules     detailed route  +0.274    0         +0.068     10        0        465,978
``sdf_part``, same layout at sign-off           sign-off        +0.073    0         +0.036     10        0        465,978
``sdf_part``, SRAM views, margins, scan inputs  sign-off        +0.205    0         +0.049     8         0        not read
``sdf_part``, repair after detailed routing     sign-off        +0.205    0         +0.034     8         0        464,682
``sdf_top``, tree at 160 um spacing             clock tree      +1.196    0         +0.085     not run   not run  270,083
``sdf_top``, registers 0.3 ns early             clock tree      -2.226    -13.833   +0.101     not run   not run  269,050
``sdf_top``, balanced slot ladder               clock tree      +1.193    0         +0.100     not run   not run  265,449
``sdf_top``, first route                        detailed route  +1.229    0         +0.103     0         0        286,719
``sdf_top``, receiving buffers                  detailed route  +1.534    0         +0.102     0         3        276,195
``sdf_top``, same layout, layout checks         sign-off        not run   not run   not run    not run   0        276,195
``sdf_top``, scan, density 0.62                 placement       -28.429   -670.703  not run    not run   not run  not read
``sdf_top``, scan chains                        detailed route  +0.766    0         +0.106     0         2        346,088
``sdf_top``, scan chains, layout checks         sign-off        not run   not run   not run    not run   0        346,088
``sdf_part``, stack gap, SRAM clocks            sign-off        +0.175    0         +0.025     8         0        464,630
``sdf_part``, output buffers buf_4, final       sign-off        +0.146    0         +0.053     not read  0        468,643
``sdf_top``, scan on the return path            sign-off        +1.178    0         +0.007     0         0        not read
``sdf_top``, longer clock delay, final          sign-off        +1.185    0         +0.115     0         0        not read
``sdf_part``, gated pipeline, 217 rows          sign-off        +0.132    0         +0.062     2         0        436,182
``sdf_top``, gated partition, fixed ladder      detailed route  +0.789    0         not read   0         0        not read
``sdf_top``, ladder trimmed after routing       sign-off        +0.888    0         +0.097     0         0        339,050
``sdf_part``, spares and decap, release 1.2      sign-off        +0.150    0         +0.048     1         0        456,599
``sdf_top``, spares, decap, gated slow regs     sign-off        +0.856    0         +0.102     0         0        345,821
``sdf_top_eco``, first patch (3 sets)           sign-off        +0.828    0         +0.102     0         0        345,821
``sdf_top_eco``, final patch (2 sets), 1.3      sign-off        +0.376    0         +0.102     0         0        345,821
``sdf_part_141``, delay cell root, 1.4.1        sign-off        +0.237    0         +0.071     6         0        464,564
``sdf_part``, 1.5, ring set in the centre gap   global route    not read  not read  not read   22        not run  not read
``sdf_part``, 1.5, tree repeaters at 160 um     sign-off        +0.155    0         +0.061     3         0        462,590
``sdf_part``, 1.5, tree repeaters at 320 um     sign-off        +0.160    0         +0.053     1         0        462,728
``sdf_top``, 1.5, trim by the worst pair        detailed route  +1.109    0         +0.098     0         0        not read
``sdf_top``, 1.5, trim with the flat gap        sign-off        +1.039    0         +0.100     0         0        347,850
``sdf_part``, 1.6, release 1.5 flow             global route    not read  not read  not read   82        not run  not read
``sdf_part``, 1.6, gaps kept free, first RTL    global route    +0.155    0         +0.076     0         not run  not read
``sdf_part``, 1.6, gaps kept free, buffer tree  sign-off        +0.281    0         +0.039     9         0        463,724
``sdf_top``, 1.6, over the buffer-tree part     sign-off        +1.210    0         +0.100     0         0        344,212
``sdf_part``, 1.6, inverter-pair tree, release  sign-off        +0.280    0         +0.015     5         0        458,994
``sdf_top``, 1.6, six cells ahead of the tree   detailed route  +1.548    0         not read   0         unread   not read
``sdf_top``, 1.6, three cells, inverter tree    sign-off        +1.547    0         +0.098     0         0        343,470
``sdf_part``, 1.7, first RTL form               detailed route  +0.258    0         +0.004     6         0        not read
``sdf_top``, 1.7, first RTL form                detailed route  +1.286    0         +0.096     13        0        not read
``sdf_part``, 1.7, third RTL form               sign-off        +0.059    0         +0.056     not read  0        460,780
``sdf_part``, 1.7, release                      sign-off        +0.262    0         +0.054     3         0        459,132
``sdf_top``, 1.7, release                       sign-off        +1.285    0         +0.089     6         0        345,660
==============================================  ==============  ========  ========  =========  ========  =======  ==========

Whole runs of make signoff
--------------------------

Each row is one uninterrupted ``make signoff`` in a clean checkout with an empty build folder, at four
threads for the layouts. The own scripts are the project's checks after the sign-off command
(listed in the README). Setup and hold are sign-off's, at the slow and the fast corner.

=======  =======  =========  ==============  =============  ===========  ===============================
Commit   Started  Wall time  ``sdf_part``    ``sdf_top``    Own scripts  Result
=======  =======  =========  ==============  =============  ===========  ===============================
3407dae  19:32    34 min     FAIL (mutants)  FAIL (levels)  9 of 9       tool fault in the mutants check
9b95e62  20:16    33 min     PASS            FAIL (record)  11 of 11     top's slacks moved, re-recorded
8e314db  22:55    30 min     PASS            PASS           11 of 11     signed off, release 1.0
ebfe69a  03:03    39 min     PASS            PASS           12 of 12     signed off, release 1.1
ea85681  04:13    41 min     PASS            PASS           13 of 13     same layouts, two more own steps
8a93459  05:16    42 min     PASS            PASS           14 of 14     same layouts, three more own steps
5a1f376  12:42    39 min     PASS            PASS           19 of 20     release 1.2; partition power missed
6113712  17:15    66 min     PASS            PASS           32 of 34     release 1.3, ``sdf_top_eco`` PASS;
                                                                         partition power missed twice
a509e47  00:01    148 min    PASS            PASS           55 of 59     release 1.4, ``sdf_part_14`` PASS,
                                                                         ``sdf_top_14`` OPEN (tool items);
                                                                         insertion missed
06778ab  09:18    148 min    PASS            PASS           58 of 60     release 1.4.1, ``sdf_part_141``
                                                                         and ``sdf_top_141`` PASS; 1.2's
                                                                         power miss listed
63d6784  21:50    47 min     PASS            PASS           24 of 25     release 1.5; partition power
                                                                         missed (class table)
2a6b5c0  00:52    60 min     PASS            PASS           26 of 27     buffer trees; partition power
                                                                         missed (class table, listed)
7996a83  03:04    65 min     PASS            PASS           25 of 27     release 1.6; chain leads missed
                                                                         (listed), one plant's edit fixed
4e7f98f  07:28    80 min     PASS            PASS           26 of 27     release 1.7; chain leads missed
                                                                         (listed)
=======  =======  =========  ==============  =============  ===========  ===============================
