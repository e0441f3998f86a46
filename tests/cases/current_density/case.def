# Cut from /var/cache/kernite/r11_run_build/sdf_part/final/sdf_part.def, window x 10 to 60 um, y 8 to 42 um, by tests/cases/current_density/cut_case.py --ir /var/cache/kernite/r11_run_build/signoff/sdf_part/ir --def /var/cache/kernite/r11_run_build/sdf_part/final/sdf_part.def --window 10 8 60 42 --out tests/cases/current_density
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sdf_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1698720 827820 ) ;
VIAS 8 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
    - via2_3_2200_440_1_5_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via3_4_2200_440_1_5_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 5  ;
    - via4_5_2200_440_1_5_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via5_6_2200_440_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 470 420  + ROWCOL 1 2  ;
    - via4_5_2810_2000_4_6_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 110 185 50 185  + ROWCOL 4 6  ;
    - via4_5_2810_1585_3_6_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 110 215 50 215  + ROWCOL 3 6  ;
    - via5_6_2200_2000_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 790 470 420  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 259 ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 4800 3780 ) N ;
    - FILLER_0_103 sg13g2_fill_8 + SOURCE DIST + PLACED ( 54240 3780 ) N ;
    - FILLER_0_111 sg13g2_fill_8 + SOURCE DIST + PLACED ( 58080 3780 ) N ;
    - FILLER_0_119 sg13g2_fill_1 + SOURCE DIST + PLACED ( 61920 3780 ) N ;
    - FILLER_0_123 sg13g2_fill_8 + SOURCE DIST + PLACED ( 63840 3780 ) N ;
    - FILLER_0_131 sg13g2_fill_8 + SOURCE DIST + PLACED ( 67680 3780 ) N ;
    - FILLER_0_139 sg13g2_fill_1 + SOURCE DIST + PLACED ( 71520 3780 ) N ;
    - FILLER_0_16 sg13g2_fill_8 + SOURCE DIST + PLACED ( 12480 3780 ) N ;
    - FILLER_0_24 sg13g2_fill_8 + SOURCE DIST + PLACED ( 16320 3780 ) N ;
    - FILLER_0_32 sg13g2_fill_8 + SOURCE DIST + PLACED ( 20160 3780 ) N ;
    - FILLER_0_40 sg13g2_fill_8 + SOURCE DIST + PLACED ( 24000 3780 ) N ;
    - FILLER_0_48 sg13g2_fill_8 + SOURCE DIST + PLACED ( 27840 3780 ) N ;
    - FILLER_0_56 sg13g2_fill_8 + SOURCE DIST + PLACED ( 31680 3780 ) N ;
    - FILLER_0_64 sg13g2_fill_8 + SOURCE DIST + PLACED ( 35520 3780 ) N ;
    - FILLER_0_72 sg13g2_fill_8 + SOURCE DIST + PLACED ( 39360 3780 ) N ;
    - FILLER_0_8 sg13g2_fill_8 + SOURCE DIST + PLACED ( 8640 3780 ) N ;
    - FILLER_0_83 sg13g2_fill_8 + SOURCE DIST + PLACED ( 44640 3780 ) N ;
    - FILLER_0_91 sg13g2_fill_8 + SOURCE DIST + PLACED ( 48480 3780 ) N ;
    - FILLER_0_99 sg13g2_fill_1 + SOURCE DIST + PLACED ( 52320 3780 ) N ;
    - FILLER_10_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 4800 41580 ) N ;
    - FILLER_10_104 sg13g2_fill_8 + SOURCE DIST + PLACED ( 54720 41580 ) N ;
    - FILLER_10_112 sg13g2_fill_8 + SOURCE DIST + PLACED ( 58560 41580 ) N ;
    - FILLER_10_120 sg13g2_fill_8 + SOURCE DIST + PLACED ( 62400 41580 ) N ;
    - FILLER_10_128 sg13g2_fill_8 + SOURCE DIST + PLACED ( 66240 41580 ) N ;
    - FILLER_10_136 sg13g2_fill_8 + SOURCE DIST + PLACED ( 70080 41580 ) N ;
    - FILLER_10_16 sg13g2_fill_8 + SOURCE DIST + PLACED ( 12480 41580 ) N ;
    - FILLER_10_24 sg13g2_fill_8 + SOURCE DIST + PLACED ( 16320 41580 ) N ;
    - FILLER_10_32 sg13g2_fill_8 + SOURCE DIST + PLACED ( 20160 41580 ) N ;
    - FILLER_10_40 sg13g2_fill_8 + SOURCE DIST + PLACED ( 24000 41580 ) N ;
    - FILLER_10_48 sg13g2_fill_8 + SOURCE DIST + PLACED ( 27840 41580 ) N ;
    - FILLER_10_56 sg13g2_fill_8 + SOURCE DIST + PLACED ( 31680 41580 ) N ;
    - FILLER_10_64 sg13g2_fill_8 + SOURCE DIST + PLACED ( 35520 41580 ) N ;
    - FILLER_10_72 sg13g2_fill_8 + SOURCE DIST + PLACED ( 39360 41580 ) N ;
    - FILLER_10_8 sg13g2_fill_8 + SOURCE DIST + PLACED ( 8640 41580 ) N ;
    - FILLER_10_80 sg13g2_fill_8 + SOURCE DIST + PLACED ( 43200 41580 ) N ;
    - FILLER_10_88 sg13g2_fill_8 + SOURCE DIST + PLACED ( 47040 41580 ) N ;
    - FILLER_10_96 sg13g2_fill_8 + SOURCE DIST + PLACED ( 50880 41580 ) N ;
    - FILLER_11_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 4800 45360 ) FS ;
    - FILLER_11_104 sg13g2_fill_8 + SOURCE DIST + PLACED ( 54720 45360 ) FS ;
    - FILLER_11_112 sg13g2_fill_8 + SOURCE DIST + PLACED ( 58560 45360 ) FS ;
    - FILLER_11_120 sg13g2_fill_8 + SOURCE DIST + PLACED ( 62400 45360 ) FS ;
    - FILLER_11_128 sg13g2_fill_8 + SOURCE DIST + PLACED ( 66240 45360 ) FS ;
    - FILLER_11_136 sg13g2_fill_8 + SOURCE DIST + PLACED ( 70080 45360 ) FS ;
    - FILLER_11_16 sg13g2_fill_8 + SOURCE DIST + PLACED ( 12480 45360 ) FS ;
    - FILLER_11_24 sg13g2_fill_8 + SOURCE DIST + PLACED ( 16320 45360 ) FS ;
    - FILLER_11_32 sg13g2_fill_8 + SOURCE DIST + PLACED ( 20160 45360 ) FS ;
    - FILLER_11_40 sg13g2_fill_8 + SOURCE DIST + PLACED ( 24000 45360 ) FS ;
    - FILLER_11_48 sg13g2_fill_8 + SOURCE DIST + PLACED ( 27840 45360 ) FS ;
    - FILLER_11_56 sg13g2_fill_8 + SOURCE DIST + PLACED ( 31680 45360 ) FS ;
    - FILLER_11_64 sg13g2_fill_8 + SOURCE DIST + PLACED ( 35520 45360 ) FS ;
    - FILLER_11_72 sg13g2_fill_8 + SOURCE DIST + PLACED ( 39360 45360 ) FS ;
    - FILLER_11_8 sg13g2_fill_8 + SOURCE DIST + PLACED ( 8640 45360 ) FS ;
    - FILLER_11_80 sg13g2_fill_8 + SOURCE DIST + PLACED ( 43200 45360 ) FS ;
    - FILLER_11_88 sg13g2_fill_8 + SOURCE DIST + PLACED ( 47040 45360 ) FS ;
    - FILLER_11_96 sg13g2_fill_8 + SOURCE DIST + PLACED ( 50880 45360 ) FS ;
    - FILLER_12_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 4800 49140 ) N ;
    - FILLER_12_104 sg13g2_fill_8 + SOURCE DIST + PLACED ( 54720 49140 ) N ;
    - FILLER_12_112 sg13g2_fill_8 + SOURCE DIST + PLACED ( 58560 49140 ) N ;
    - FILLER_12_120 sg13g2_fill_8 + SOURCE DIST + PLACED ( 62400 49140 ) N ;
    - FILLER_12_128 sg13g2_fill_8 + SOURCE DIST + PLACED ( 66240 49140 ) N ;
    - FILLER_12_136 sg13g2_fill_8 + SOURCE DIST + PLACED ( 70080 49140 ) N ;
    - FILLER_12_16 sg13g2_fill_8 + SOURCE DIST + PLACED ( 12480 49140 ) N ;
    - FILLER_12_24 sg13g2_fill_8 + SOURCE DIST + PLACED ( 16320 49140 ) N ;
    - FILLER_12_32 sg13g2_fill_8 + SOURCE DIST + PLACED ( 20160 49140 ) N ;
    - FILLER_12_40 sg13g2_fill_8 + SOURCE DIST + PLACED ( 24000 49140 ) N ;
    - FILLER_12_48 sg13g2_fill_8 + SOURCE DIST + PLACED ( 27840 49140 ) N ;
    - FILLER_12_56 sg13g2_fill_8 + SOURCE DIST + PLACED ( 31680 49140 ) N ;
    - FILLER_12_64 sg13g2_fill_8 + SOURCE DIST + PLACED ( 35520 49140 ) N ;
    - FILLER_12_72 sg13g2_fill_8 + SOURCE DIST + PLACED ( 39360 49140 ) N ;
    - FILLER_12_8 sg13g2_fill_8 + SOURCE DIST + PLACED ( 8640 49140 ) N ;
    - FILLER_12_80 sg13g2_fill_8 + SOURCE DIST + PLACED ( 43200 49140 ) N ;
    - FILLER_12_88 sg13g2_fill_8 + SOURCE DIST + PLACED ( 47040 49140 ) N ;
    - FILLER_12_96 sg13g2_fill_8 + SOURCE DIST + PLACED ( 50880 49140 ) N ;
    - FILLER_13_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 4800 52920 ) FS ;
    - FILLER_13_104 sg13g2_fill_8 + SOURCE DIST + PLACED ( 54720 52920 ) FS ;
    - FILLER_13_112 sg13g2_fill_8 + SOURCE DIST + PLACED ( 58560 52920 ) FS ;
    - FILLER_13_120 sg13g2_fill_8 + SOURCE DIST + PLACED ( 62400 52920 ) FS ;
    - FILLER_13_128 sg13g2_fill_8 + SOURCE DIST + PLACED ( 66240 52920 ) FS ;
    - FILLER_13_136 sg13g2_fill_8 + SOURCE DIST + PLACED ( 70080 52920 ) FS ;
    - FILLER_13_16 sg13g2_fill_8 + SOURCE DIST + PLACED ( 12480 52920 ) FS ;
    - FILLER_13_24 sg13g2_fill_8 + SOURCE DIST + PLACED ( 16320 52920 ) FS ;
    - FILLER_13_32 sg13g2_fill_8 + SOURCE DIST + PLACED ( 20160 52920 ) FS ;
    - FILLER_13_40 sg13g2_fill_8 + SOURCE DIST + PLACED ( 24000 52920 ) FS ;
    - FILLER_13_48 sg13g2_fill_8 + SOURCE DIST + PLACED ( 27840 52920 ) FS ;
    - FILLER_13_56 sg13g2_fill_8 + SOURCE DIST + PLACED ( 31680 52920 ) FS ;
    - FILLER_13_64 sg13g2_fill_8 + SOURCE DIST + PLACED ( 35520 52920 ) FS ;
    - FILLER_13_72 sg13g2_fill_8 + SOURCE DIST + PLACED ( 39360 52920 ) FS ;
    - FILLER_13_8 sg13g2_fill_8 + SOURCE DIST + PLACED ( 8640 52920 ) FS ;
    - FILLER_13_80 sg13g2_fill_8 + SOURCE DIST + PLACED ( 43200 52920 ) FS ;
    - FILLER_13_88 sg13g2_fill_8 + SOURCE DIST + PLACED ( 47040 52920 ) FS ;
    - FILLER_13_96 sg13g2_fill_8 + SOURCE DIST + PLACED ( 50880 52920 ) FS ;
    - FILLER_1_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 4800 7560 ) FS ;
    - FILLER_1_103 sg13g2_fill_8 + SOURCE DIST + PLACED ( 54240 7560 ) FS ;
    - FILLER_1_111 sg13g2_fill_8 + SOURCE DIST + PLACED ( 58080 7560 ) FS ;
    - FILLER_1_119 sg13g2_fill_8 + SOURCE DIST + PLACED ( 61920 7560 ) FS ;
    - FILLER_1_127 sg13g2_fill_8 + SOURCE DIST + PLACED ( 65760 7560 ) FS ;
    - FILLER_1_135 sg13g2_fill_8 + SOURCE DIST + PLACED ( 69600 7560 ) FS ;
    - FILLER_1_16 sg13g2_fill_8 + SOURCE DIST + PLACED ( 12480 7560 ) FS ;
    - FILLER_1_24 sg13g2_fill_8 + SOURCE DIST + PLACED ( 16320 7560 ) FS ;
    - FILLER_1_32 sg13g2_fill_8 + SOURCE DIST + PLACED ( 20160 7560 ) FS ;
    - FILLER_1_40 sg13g2_fill_8 + SOURCE DIST + PLACED ( 24000 7560 ) FS ;
    - FILLER_1_48 sg13g2_fill_8 + SOURCE DIST + PLACED ( 27840 7560 ) FS ;
    - FILLER_1_56 sg13g2_fill_8 + SOURCE DIST + PLACED ( 31680 7560 ) FS ;
    - FILLER_1_64 sg13g2_fill_8 + SOURCE DIST + PLACED ( 35520 7560 ) FS ;
    - FILLER_1_72 sg13g2_fill_8 + SOURCE DIST + PLACED ( 39360 7560 ) FS ;
    - FILLER_1_8 sg13g2_fill_8 + SOURCE DIST + PLACED ( 8640 7560 ) FS ;
    - FILLER_1_80 sg13g2_fill_8 + SOURCE DIST + PLACED ( 43200 7560 ) FS ;
    - FILLER_1_88 sg13g2_fill_8 + SOURCE DIST + PLACED ( 47040 7560 ) FS ;
    - FILLER_1_96 sg13g2_fill_2 + SOURCE DIST + PLACED ( 50880 7560 ) FS ;
    - FILLER_1_98 sg13g2_fill_1 + SOURCE DIST + PLACED ( 51840 7560 ) FS ;
    - FILLER_2_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 4800 11340 ) N ;
    - FILLER_2_104 sg13g2_fill_8 + SOURCE DIST + PLACED ( 54720 11340 ) N ;
    - FILLER_2_112 sg13g2_fill_8 + SOURCE DIST + PLACED ( 58560 11340 ) N ;
    - FILLER_2_120 sg13g2_fill_8 + SOURCE DIST + PLACED ( 62400 11340 ) N ;
    - FILLER_2_128 sg13g2_fill_8 + SOURCE DIST + PLACED ( 66240 11340 ) N ;
    - FILLER_2_136 sg13g2_fill_8 + SOURCE DIST + PLACED ( 70080 11340 ) N ;
    - FILLER_2_16 sg13g2_fill_8 + SOURCE DIST + PLACED ( 12480 11340 ) N ;
    - FILLER_2_24 sg13g2_fill_8 + SOURCE DIST + PLACED ( 16320 11340 ) N ;
    - FILLER_2_32 sg13g2_fill_8 + SOURCE DIST + PLACED ( 20160 11340 ) N ;
    - FILLER_2_40 sg13g2_fill_8 + SOURCE DIST + PLACED ( 24000 11340 ) N ;
    - FILLER_2_48 sg13g2_fill_8 + SOURCE DIST + PLACED ( 27840 11340 ) N ;
    - FILLER_2_56 sg13g2_fill_8 + SOURCE DIST + PLACED ( 31680 11340 ) N ;
    - FILLER_2_64 sg13g2_fill_8 + SOURCE DIST + PLACED ( 35520 11340 ) N ;
    - FILLER_2_72 sg13g2_fill_8 + SOURCE DIST + PLACED ( 39360 11340 ) N ;
    - FILLER_2_8 sg13g2_fill_8 + SOURCE DIST + PLACED ( 8640 11340 ) N ;
    - FILLER_2_80 sg13g2_fill_8 + SOURCE DIST + PLACED ( 43200 11340 ) N ;
    - FILLER_2_88 sg13g2_fill_8 + SOURCE DIST + PLACED ( 47040 11340 ) N ;
    - FILLER_2_96 sg13g2_fill_8 + SOURCE DIST + PLACED ( 50880 11340 ) N ;
    - FILLER_3_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 4800 15120 ) FS ;
    - FILLER_3_104 sg13g2_fill_8 + SOURCE DIST + PLACED ( 54720 15120 ) FS ;
    - FILLER_3_112 sg13g2_fill_8 + SOURCE DIST + PLACED ( 58560 15120 ) FS ;
    - FILLER_3_120 sg13g2_fill_8 + SOURCE DIST + PLACED ( 62400 15120 ) FS ;
    - FILLER_3_128 sg13g2_fill_8 + SOURCE DIST + PLACED ( 66240 15120 ) FS ;
    - FILLER_3_136 sg13g2_fill_8 + SOURCE DIST + PLACED ( 70080 15120 ) FS ;
    - FILLER_3_16 sg13g2_fill_8 + SOURCE DIST + PLACED ( 12480 15120 ) FS ;
    - FILLER_3_24 sg13g2_fill_8 + SOURCE DIST + PLACED ( 16320 15120 ) FS ;
    - FILLER_3_32 sg13g2_fill_8 + SOURCE DIST + PLACED ( 20160 15120 ) FS ;
    - FILLER_3_40 sg13g2_fill_8 + SOURCE DIST + PLACED ( 24000 15120 ) FS ;
    - FILLER_3_48 sg13g2_fill_8 + SOURCE DIST + PLACED ( 27840 15120 ) FS ;
    - FILLER_3_56 sg13g2_fill_8 + SOURCE DIST + PLACED ( 31680 15120 ) FS ;
    - FILLER_3_64 sg13g2_fill_8 + SOURCE DIST + PLACED ( 35520 15120 ) FS ;
    - FILLER_3_72 sg13g2_fill_8 + SOURCE DIST + PLACED ( 39360 15120 ) FS ;
    - FILLER_3_8 sg13g2_fill_8 + SOURCE DIST + PLACED ( 8640 15120 ) FS ;
    - FILLER_3_80 sg13g2_fill_8 + SOURCE DIST + PLACED ( 43200 15120 ) FS ;
    - FILLER_3_88 sg13g2_fill_8 + SOURCE DIST + PLACED ( 47040 15120 ) FS ;
    - FILLER_3_96 sg13g2_fill_8 + SOURCE DIST + PLACED ( 50880 15120 ) FS ;
    - FILLER_4_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 4800 18900 ) N ;
    - FILLER_4_104 sg13g2_fill_8 + SOURCE DIST + PLACED ( 54720 18900 ) N ;
    - FILLER_4_112 sg13g2_fill_8 + SOURCE DIST + PLACED ( 58560 18900 ) N ;
    - FILLER_4_120 sg13g2_fill_8 + SOURCE DIST + PLACED ( 62400 18900 ) N ;
    - FILLER_4_128 sg13g2_fill_8 + SOURCE DIST + PLACED ( 66240 18900 ) N ;
    - FILLER_4_136 sg13g2_fill_8 + SOURCE DIST + PLACED ( 70080 18900 ) N ;
    - FILLER_4_16 sg13g2_fill_8 + SOURCE DIST + PLACED ( 12480 18900 ) N ;
    - FILLER_4_24 sg13g2_fill_8 + SOURCE DIST + PLACED ( 16320 18900 ) N ;
    - FILLER_4_32 sg13g2_fill_8 + SOURCE DIST + PLACED ( 20160 18900 ) N ;
    - FILLER_4_40 sg13g2_fill_8 + SOURCE DIST + PLACED ( 24000 18900 ) N ;
    - FILLER_4_48 sg13g2_fill_8 + SOURCE DIST + PLACED ( 27840 18900 ) N ;
    - FILLER_4_56 sg13g2_fill_8 + SOURCE DIST + PLACED ( 31680 18900 ) N ;
    - FILLER_4_64 sg13g2_fill_8 + SOURCE DIST + PLACED ( 35520 18900 ) N ;
    - FILLER_4_72 sg13g2_fill_8 + SOURCE DIST + PLACED ( 39360 18900 ) N ;
    - FILLER_4_8 sg13g2_fill_8 + SOURCE DIST + PLACED ( 8640 18900 ) N ;
    - FILLER_4_80 sg13g2_fill_8 + SOURCE DIST + PLACED ( 43200 18900 ) N ;
    - FILLER_4_88 sg13g2_fill_8 + SOURCE DIST + PLACED ( 47040 18900 ) N ;
    - FILLER_4_96 sg13g2_fill_8 + SOURCE DIST + PLACED ( 50880 18900 ) N ;
    - FILLER_5_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 4800 22680 ) FS ;
    - FILLER_5_104 sg13g2_fill_8 + SOURCE DIST + PLACED ( 54720 22680 ) FS ;
    - FILLER_5_112 sg13g2_fill_8 + SOURCE DIST + PLACED ( 58560 22680 ) FS ;
    - FILLER_5_120 sg13g2_fill_8 + SOURCE DIST + PLACED ( 62400 22680 ) FS ;
    - FILLER_5_128 sg13g2_fill_8 + SOURCE DIST + PLACED ( 66240 22680 ) FS ;
    - FILLER_5_136 sg13g2_fill_8 + SOURCE DIST + PLACED ( 70080 22680 ) FS ;
    - FILLER_5_16 sg13g2_fill_8 + SOURCE DIST + PLACED ( 12480 22680 ) FS ;
    - FILLER_5_24 sg13g2_fill_8 + SOURCE DIST + PLACED ( 16320 22680 ) FS ;
    - FILLER_5_32 sg13g2_fill_8 + SOURCE DIST + PLACED ( 20160 22680 ) FS ;
    - FILLER_5_40 sg13g2_fill_8 + SOURCE DIST + PLACED ( 24000 22680 ) FS ;
    - FILLER_5_48 sg13g2_fill_8 + SOURCE DIST + PLACED ( 27840 22680 ) FS ;
    - FILLER_5_56 sg13g2_fill_8 + SOURCE DIST + PLACED ( 31680 22680 ) FS ;
    - FILLER_5_64 sg13g2_fill_8 + SOURCE DIST + PLACED ( 35520 22680 ) FS ;
    - FILLER_5_72 sg13g2_fill_8 + SOURCE DIST + PLACED ( 39360 22680 ) FS ;
    - FILLER_5_8 sg13g2_fill_8 + SOURCE DIST + PLACED ( 8640 22680 ) FS ;
    - FILLER_5_80 sg13g2_fill_8 + SOURCE DIST + PLACED ( 43200 22680 ) FS ;
    - FILLER_5_88 sg13g2_fill_8 + SOURCE DIST + PLACED ( 47040 22680 ) FS ;
    - FILLER_5_96 sg13g2_fill_8 + SOURCE DIST + PLACED ( 50880 22680 ) FS ;
    - FILLER_6_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 4800 26460 ) N ;
    - FILLER_6_104 sg13g2_fill_8 + SOURCE DIST + PLACED ( 54720 26460 ) N ;
    - FILLER_6_112 sg13g2_fill_8 + SOURCE DIST + PLACED ( 58560 26460 ) N ;
    - FILLER_6_120 sg13g2_fill_8 + SOURCE DIST + PLACED ( 62400 26460 ) N ;
    - FILLER_6_128 sg13g2_fill_8 + SOURCE DIST + PLACED ( 66240 26460 ) N ;
    - FILLER_6_136 sg13g2_fill_8 + SOURCE DIST + PLACED ( 70080 26460 ) N ;
    - FILLER_6_16 sg13g2_fill_8 + SOURCE DIST + PLACED ( 12480 26460 ) N ;
    - FILLER_6_24 sg13g2_fill_8 + SOURCE DIST + PLACED ( 16320 26460 ) N ;
    - FILLER_6_32 sg13g2_fill_8 + SOURCE DIST + PLACED ( 20160 26460 ) N ;
    - FILLER_6_40 sg13g2_fill_8 + SOURCE DIST + PLACED ( 24000 26460 ) N ;
    - FILLER_6_48 sg13g2_fill_8 + SOURCE DIST + PLACED ( 27840 26460 ) N ;
    - FILLER_6_56 sg13g2_fill_8 + SOURCE DIST + PLACED ( 31680 26460 ) N ;
    - FILLER_6_64 sg13g2_fill_8 + SOURCE DIST + PLACED ( 35520 26460 ) N ;
    - FILLER_6_72 sg13g2_fill_8 + SOURCE DIST + PLACED ( 39360 26460 ) N ;
    - FILLER_6_8 sg13g2_fill_8 + SOURCE DIST + PLACED ( 8640 26460 ) N ;
    - FILLER_6_80 sg13g2_fill_8 + SOURCE DIST + PLACED ( 43200 26460 ) N ;
    - FILLER_6_88 sg13g2_fill_8 + SOURCE DIST + PLACED ( 47040 26460 ) N ;
    - FILLER_6_96 sg13g2_fill_8 + SOURCE DIST + PLACED ( 50880 26460 ) N ;
    - FILLER_7_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 4800 30240 ) FS ;
    - FILLER_7_104 sg13g2_fill_8 + SOURCE DIST + PLACED ( 54720 30240 ) FS ;
    - FILLER_7_112 sg13g2_fill_8 + SOURCE DIST + PLACED ( 58560 30240 ) FS ;
    - FILLER_7_120 sg13g2_fill_8 + SOURCE DIST + PLACED ( 62400 30240 ) FS ;
    - FILLER_7_128 sg13g2_fill_8 + SOURCE DIST + PLACED ( 66240 30240 ) FS ;
    - FILLER_7_136 sg13g2_fill_8 + SOURCE DIST + PLACED ( 70080 30240 ) FS ;
    - FILLER_7_16 sg13g2_fill_8 + SOURCE DIST + PLACED ( 12480 30240 ) FS ;
    - FILLER_7_24 sg13g2_fill_8 + SOURCE DIST + PLACED ( 16320 30240 ) FS ;
    - FILLER_7_32 sg13g2_fill_8 + SOURCE DIST + PLACED ( 20160 30240 ) FS ;
    - FILLER_7_40 sg13g2_fill_8 + SOURCE DIST + PLACED ( 24000 30240 ) FS ;
    - FILLER_7_48 sg13g2_fill_8 + SOURCE DIST + PLACED ( 27840 30240 ) FS ;
    - FILLER_7_56 sg13g2_fill_8 + SOURCE DIST + PLACED ( 31680 30240 ) FS ;
    - FILLER_7_64 sg13g2_fill_8 + SOURCE DIST + PLACED ( 35520 30240 ) FS ;
    - FILLER_7_72 sg13g2_fill_8 + SOURCE DIST + PLACED ( 39360 30240 ) FS ;
    - FILLER_7_8 sg13g2_fill_8 + SOURCE DIST + PLACED ( 8640 30240 ) FS ;
    - FILLER_7_80 sg13g2_fill_8 + SOURCE DIST + PLACED ( 43200 30240 ) FS ;
    - FILLER_7_88 sg13g2_fill_8 + SOURCE DIST + PLACED ( 47040 30240 ) FS ;
    - FILLER_7_96 sg13g2_fill_8 + SOURCE DIST + PLACED ( 50880 30240 ) FS ;
    - FILLER_8_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 4800 34020 ) N ;
    - FILLER_8_104 sg13g2_fill_8 + SOURCE DIST + PLACED ( 54720 34020 ) N ;
    - FILLER_8_112 sg13g2_fill_8 + SOURCE DIST + PLACED ( 58560 34020 ) N ;
    - FILLER_8_120 sg13g2_fill_8 + SOURCE DIST + PLACED ( 62400 34020 ) N ;
    - FILLER_8_128 sg13g2_fill_8 + SOURCE DIST + PLACED ( 66240 34020 ) N ;
    - FILLER_8_136 sg13g2_fill_8 + SOURCE DIST + PLACED ( 70080 34020 ) N ;
    - FILLER_8_16 sg13g2_fill_8 + SOURCE DIST + PLACED ( 12480 34020 ) N ;
    - FILLER_8_24 sg13g2_fill_8 + SOURCE DIST + PLACED ( 16320 34020 ) N ;
    - FILLER_8_32 sg13g2_fill_8 + SOURCE DIST + PLACED ( 20160 34020 ) N ;
    - FILLER_8_40 sg13g2_fill_8 + SOURCE DIST + PLACED ( 24000 34020 ) N ;
    - FILLER_8_48 sg13g2_fill_8 + SOURCE DIST + PLACED ( 27840 34020 ) N ;
    - FILLER_8_56 sg13g2_fill_8 + SOURCE DIST + PLACED ( 31680 34020 ) N ;
    - FILLER_8_64 sg13g2_fill_8 + SOURCE DIST + PLACED ( 35520 34020 ) N ;
    - FILLER_8_72 sg13g2_fill_8 + SOURCE DIST + PLACED ( 39360 34020 ) N ;
    - FILLER_8_8 sg13g2_fill_8 + SOURCE DIST + PLACED ( 8640 34020 ) N ;
    - FILLER_8_80 sg13g2_fill_8 + SOURCE DIST + PLACED ( 43200 34020 ) N ;
    - FILLER_8_88 sg13g2_fill_8 + SOURCE DIST + PLACED ( 47040 34020 ) N ;
    - FILLER_8_96 sg13g2_fill_8 + SOURCE DIST + PLACED ( 50880 34020 ) N ;
    - FILLER_9_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 4800 37800 ) FS ;
    - FILLER_9_104 sg13g2_fill_8 + SOURCE DIST + PLACED ( 54720 37800 ) FS ;
    - FILLER_9_112 sg13g2_fill_8 + SOURCE DIST + PLACED ( 58560 37800 ) FS ;
    - FILLER_9_120 sg13g2_fill_8 + SOURCE DIST + PLACED ( 62400 37800 ) FS ;
    - FILLER_9_128 sg13g2_fill_8 + SOURCE DIST + PLACED ( 66240 37800 ) FS ;
    - FILLER_9_136 sg13g2_fill_8 + SOURCE DIST + PLACED ( 70080 37800 ) FS ;
    - FILLER_9_16 sg13g2_fill_8 + SOURCE DIST + PLACED ( 12480 37800 ) FS ;
    - FILLER_9_24 sg13g2_fill_8 + SOURCE DIST + PLACED ( 16320 37800 ) FS ;
    - FILLER_9_32 sg13g2_fill_8 + SOURCE DIST + PLACED ( 20160 37800 ) FS ;
    - FILLER_9_40 sg13g2_fill_8 + SOURCE DIST + PLACED ( 24000 37800 ) FS ;
    - FILLER_9_48 sg13g2_fill_8 + SOURCE DIST + PLACED ( 27840 37800 ) FS ;
    - FILLER_9_56 sg13g2_fill_8 + SOURCE DIST + PLACED ( 31680 37800 ) FS ;
    - FILLER_9_64 sg13g2_fill_8 + SOURCE DIST + PLACED ( 35520 37800 ) FS ;
    - FILLER_9_72 sg13g2_fill_8 + SOURCE DIST + PLACED ( 39360 37800 ) FS ;
    - FILLER_9_8 sg13g2_fill_8 + SOURCE DIST + PLACED ( 8640 37800 ) FS ;
    - FILLER_9_80 sg13g2_fill_8 + SOURCE DIST + PLACED ( 43200 37800 ) FS ;
    - FILLER_9_88 sg13g2_fill_8 + SOURCE DIST + PLACED ( 47040 37800 ) FS ;
    - FILLER_9_96 sg13g2_fill_8 + SOURCE DIST + PLACED ( 50880 37800 ) FS ;
    - input1353 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 52320 7560 ) FS ;
    - port_diode_blk0_amp_0_ sg13g2_antennanp + PLACED ( 52800 3780 ) N ;
    - port_diode_blk0_amp_1_ sg13g2_antennanp + PLACED ( 62400 3780 ) N ;
    - port_diode_blk0_amp_2_ sg13g2_antennanp + PLACED ( 72000 3780 ) N ;
    - port_diode_blk0_valid sg13g2_antennanp + PLACED ( 43200 3780 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 24600 3560 ) ( 24600 824670 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 37800 ) ( 1693920 37800 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 30240 ) ( 1693920 30240 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 22680 ) ( 1693920 22680 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 15120 ) ( 1693920 15120 )
      NEW Metal5 0 + SHAPE STRIPE ( 24600 45360 ) via5_6_2200_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 24600 45360 ) via4_5_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 24600 45360 ) via3_4_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 24600 45360 ) via2_3_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 24600 45360 ) via1_2_2200_440_1_5_410_410
      NEW Metal5 620 + SHAPE DRCFILL ( 23635 37800 ) ( 25565 37800 )
      NEW Metal5 0 + SHAPE STRIPE ( 24600 37800 ) via5_6_2200_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 24600 37800 ) via4_5_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 24600 37800 ) via3_4_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 24600 37800 ) via2_3_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 24600 37800 ) via1_2_2200_440_1_5_410_410
      NEW Metal5 620 + SHAPE DRCFILL ( 23635 30240 ) ( 25565 30240 )
      NEW Metal5 0 + SHAPE STRIPE ( 24600 30240 ) via5_6_2200_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 24600 30240 ) via4_5_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 24600 30240 ) via3_4_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 24600 30240 ) via2_3_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 24600 30240 ) via1_2_2200_440_1_5_410_410
      NEW Metal5 620 + SHAPE DRCFILL ( 23635 22680 ) ( 25565 22680 )
      NEW Metal5 0 + SHAPE STRIPE ( 24600 22680 ) via5_6_2200_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 24600 22680 ) via4_5_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 24600 22680 ) via3_4_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 24600 22680 ) via2_3_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 24600 22680 ) via1_2_2200_440_1_5_410_410
      NEW Metal5 620 + SHAPE DRCFILL ( 23635 15120 ) ( 25565 15120 )
      NEW Metal5 0 + SHAPE STRIPE ( 24600 15120 ) via5_6_2200_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 24600 15120 ) via4_5_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 24600 15120 ) via3_4_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 24600 15120 ) via2_3_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 24600 15120 ) via1_2_2200_440_1_5_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 24600 7560 ) via5_6_2200_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 24600 7560 ) via4_5_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 24600 7560 ) via3_4_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 24600 7560 ) via2_3_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 24600 7560 ) via1_2_2200_440_1_5_410_410
      ;
    - VSS ( PIN VSS ) ( * VSS ) ( * VSS! ) + USE GROUND
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 18400 3150 ) ( 18400 824260 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 41580 ) ( 1693920 41580 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 34020 ) ( 1693920 34020 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 26460 ) ( 1693920 26460 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 18900 ) ( 1693920 18900 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 11340 ) ( 1693920 11340 )
      NEW Metal5 620 + SHAPE DRCFILL ( 17435 41580 ) ( 19365 41580 )
      NEW Metal5 0 + SHAPE STRIPE ( 18400 41580 ) via5_6_2200_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 18400 41580 ) via4_5_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 18400 41580 ) via3_4_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 18400 41580 ) via2_3_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 18400 41580 ) via1_2_2200_440_1_5_410_410
      NEW Metal5 620 + SHAPE DRCFILL ( 17435 34020 ) ( 19365 34020 )
      NEW Metal5 0 + SHAPE STRIPE ( 18400 34020 ) via5_6_2200_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 18400 34020 ) via4_5_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 18400 34020 ) via3_4_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 18400 34020 ) via2_3_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 18400 34020 ) via1_2_2200_440_1_5_410_410
      NEW Metal5 620 + SHAPE DRCFILL ( 17435 26460 ) ( 19365 26460 )
      NEW Metal5 0 + SHAPE STRIPE ( 18400 26460 ) via5_6_2200_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 18400 26460 ) via4_5_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 18400 26460 ) via3_4_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 18400 26460 ) via2_3_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 18400 26460 ) via1_2_2200_440_1_5_410_410
      NEW Metal5 620 + SHAPE DRCFILL ( 17435 18900 ) ( 19365 18900 )
      NEW Metal5 0 + SHAPE STRIPE ( 18400 18900 ) via5_6_2200_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 18400 18900 ) via4_5_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 18400 18900 ) via3_4_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 18400 18900 ) via2_3_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 18400 18900 ) via1_2_2200_440_1_5_410_410
      NEW Metal5 620 + SHAPE DRCFILL ( 17435 11340 ) ( 19365 11340 )
      NEW Metal5 0 + SHAPE STRIPE ( 18400 11340 ) via5_6_2200_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 18400 11340 ) via4_5_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 18400 11340 ) via3_4_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 18400 11340 ) via2_3_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 18400 11340 ) via1_2_2200_440_1_5_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 18400 3780 ) via5_6_2200_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 18400 3780 ) via4_5_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 18400 3780 ) via3_4_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 18400 3780 ) via2_3_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 18400 3780 ) via1_2_2200_440_1_5_410_410
      ;
END SPECIALNETS
END DESIGN
