VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tre_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 540 1080 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 1350 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1620 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1890 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 2160 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 2430 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2700 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2970 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 3240 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 3510 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3780 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 4050 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 4320 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4590 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4860 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 5130 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 5400 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5670 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5940 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 6210 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 6480 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6750 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 7020 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 7290 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 540 7560 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 540 7830 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 540 8100 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 540 8370 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 540 8640 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 540 8910 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 540 9180 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 540 9450 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 540 9720 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 540 9990 FS DO 380 BY 1 STEP 54 0 ;
COMPONENTS 269 ;
- flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
- flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 1890 1080 ) N ;
- flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
- flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 4590 1080 ) N ;
- flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 5940 1080 ) N ;
- flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 7290 1080 ) N ;
- flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
- flop_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 9990 1080 ) N ;
- flop_8 SDFHx1_ASAP7_75t_L + PLACED ( 11340 1080 ) N ;
- flop_9 SDFHx1_ASAP7_75t_L + PLACED ( 12690 1080 ) N ;
- flop_10 SDFHx1_ASAP7_75t_L + PLACED ( 14040 1080 ) N ;
- flop_11 SDFHx1_ASAP7_75t_L + PLACED ( 15390 1080 ) N ;
- flop_12 SDFHx1_ASAP7_75t_L + PLACED ( 16740 1080 ) N ;
- flop_13 SDFHx1_ASAP7_75t_L + PLACED ( 18090 1080 ) N ;
- flop_14 SDFHx1_ASAP7_75t_L + PLACED ( 19440 1080 ) N ;
- flop_15 SDFHx1_ASAP7_75t_L + PLACED ( 540 1350 ) FS ;
- flop_16 SDFHx1_ASAP7_75t_L + PLACED ( 1890 1350 ) FS ;
- flop_17 SDFHx1_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
- flop_18 SDFHx1_ASAP7_75t_L + PLACED ( 4590 1350 ) FS ;
- flop_19 SDFHx1_ASAP7_75t_L + PLACED ( 5940 1350 ) FS ;
- flop_20 SDFHx1_ASAP7_75t_L + PLACED ( 7290 1350 ) FS ;
- flop_21 SDFHx1_ASAP7_75t_L + PLACED ( 8640 1350 ) FS ;
- flop_22 SDFHx1_ASAP7_75t_L + PLACED ( 9990 1350 ) FS ;
- flop_23 SDFHx1_ASAP7_75t_L + PLACED ( 11340 1350 ) FS ;
- flop_24 SDFHx1_ASAP7_75t_L + PLACED ( 12690 1350 ) FS ;
- flop_25 SDFHx1_ASAP7_75t_L + PLACED ( 14040 1350 ) FS ;
- flop_26 SDFHx1_ASAP7_75t_L + PLACED ( 15390 1350 ) FS ;
- flop_27 SDFHx1_ASAP7_75t_L + PLACED ( 16740 1350 ) FS ;
- flop_28 SDFHx1_ASAP7_75t_L + PLACED ( 18090 1350 ) FS ;
- flop_29 SDFHx1_ASAP7_75t_L + PLACED ( 19440 1350 ) FS ;
- flop_30 SDFHx1_ASAP7_75t_L + PLACED ( 540 1620 ) N ;
- flop_31 SDFHx1_ASAP7_75t_L + PLACED ( 1890 1620 ) N ;
- flop_32 SDFHx1_ASAP7_75t_L + PLACED ( 3240 1620 ) N ;
- flop_33 SDFHx1_ASAP7_75t_L + PLACED ( 4590 1620 ) N ;
- flop_34 SDFHx1_ASAP7_75t_L + PLACED ( 5940 1620 ) N ;
- flop_35 SDFHx1_ASAP7_75t_L + PLACED ( 7290 1620 ) N ;
- flop_36 SDFHx1_ASAP7_75t_L + PLACED ( 8640 1620 ) N ;
- flop_37 SDFHx1_ASAP7_75t_L + PLACED ( 9990 1620 ) N ;
- flop_38 SDFHx1_ASAP7_75t_L + PLACED ( 11340 1620 ) N ;
- flop_39 SDFHx1_ASAP7_75t_L + PLACED ( 12690 1620 ) N ;
- flop_40 SDFHx1_ASAP7_75t_L + PLACED ( 14040 1620 ) N ;
- flop_41 SDFHx1_ASAP7_75t_L + PLACED ( 15390 1620 ) N ;
- flop_42 SDFHx1_ASAP7_75t_L + PLACED ( 16740 1620 ) N ;
- flop_43 SDFHx1_ASAP7_75t_L + PLACED ( 18090 1620 ) N ;
- flop_44 SDFHx1_ASAP7_75t_L + PLACED ( 19440 1620 ) N ;
- flop_45 SDFHx1_ASAP7_75t_L + PLACED ( 540 1890 ) FS ;
- flop_46 SDFHx1_ASAP7_75t_L + PLACED ( 1890 1890 ) FS ;
- flop_47 SDFHx1_ASAP7_75t_L + PLACED ( 3240 1890 ) FS ;
- flop_48 SDFHx1_ASAP7_75t_L + PLACED ( 4590 1890 ) FS ;
- flop_49 SDFHx1_ASAP7_75t_L + PLACED ( 5940 1890 ) FS ;
- flop_50 SDFHx1_ASAP7_75t_L + PLACED ( 7290 1890 ) FS ;
- flop_51 SDFHx1_ASAP7_75t_L + PLACED ( 8640 1890 ) FS ;
- flop_52 SDFHx1_ASAP7_75t_L + PLACED ( 9990 1890 ) FS ;
- flop_53 SDFHx1_ASAP7_75t_L + PLACED ( 11340 1890 ) FS ;
- flop_54 SDFHx1_ASAP7_75t_L + PLACED ( 12690 1890 ) FS ;
- flop_55 SDFHx1_ASAP7_75t_L + PLACED ( 14040 1890 ) FS ;
- flop_56 SDFHx1_ASAP7_75t_L + PLACED ( 15390 1890 ) FS ;
- flop_57 SDFHx1_ASAP7_75t_L + PLACED ( 16740 1890 ) FS ;
- flop_58 SDFHx1_ASAP7_75t_L + PLACED ( 18090 1890 ) FS ;
- flop_59 SDFHx1_ASAP7_75t_L + PLACED ( 19440 1890 ) FS ;
- flop_60 SDFHx1_ASAP7_75t_L + PLACED ( 540 2160 ) N ;
- flop_61 SDFHx1_ASAP7_75t_L + PLACED ( 1890 2160 ) N ;
- flop_62 SDFHx1_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
- flop_63 SDFHx1_ASAP7_75t_L + PLACED ( 4590 2160 ) N ;
- flop_64 SDFHx1_ASAP7_75t_L + PLACED ( 5940 2160 ) N ;
- flop_65 SDFHx1_ASAP7_75t_L + PLACED ( 7290 2160 ) N ;
- flop_66 SDFHx1_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
- flop_67 SDFHx1_ASAP7_75t_L + PLACED ( 9990 2160 ) N ;
- flop_68 SDFHx1_ASAP7_75t_L + PLACED ( 11340 2160 ) N ;
- flop_69 SDFHx1_ASAP7_75t_L + PLACED ( 12690 2160 ) N ;
- flop_70 SDFHx1_ASAP7_75t_L + PLACED ( 14040 2160 ) N ;
- flop_71 SDFHx1_ASAP7_75t_L + PLACED ( 15390 2160 ) N ;
- flop_72 SDFHx1_ASAP7_75t_L + PLACED ( 16740 2160 ) N ;
- flop_73 SDFHx1_ASAP7_75t_L + PLACED ( 18090 2160 ) N ;
- flop_74 SDFHx1_ASAP7_75t_L + PLACED ( 19440 2160 ) N ;
- flop_75 SDFHx1_ASAP7_75t_L + PLACED ( 540 2430 ) FS ;
- flop_76 SDFHx1_ASAP7_75t_L + PLACED ( 1890 2430 ) FS ;
- flop_77 SDFHx1_ASAP7_75t_L + PLACED ( 3240 2430 ) FS ;
- flop_78 SDFHx1_ASAP7_75t_L + PLACED ( 4590 2430 ) FS ;
- flop_79 SDFHx1_ASAP7_75t_L + PLACED ( 5940 2430 ) FS ;
- flop_80 SDFHx1_ASAP7_75t_L + PLACED ( 7290 2430 ) FS ;
- flop_81 SDFHx1_ASAP7_75t_L + PLACED ( 8640 2430 ) FS ;
- flop_82 SDFHx1_ASAP7_75t_L + PLACED ( 9990 2430 ) FS ;
- flop_83 SDFHx1_ASAP7_75t_L + PLACED ( 11340 2430 ) FS ;
- flop_84 SDFHx1_ASAP7_75t_L + PLACED ( 12690 2430 ) FS ;
- flop_85 SDFHx1_ASAP7_75t_L + PLACED ( 14040 2430 ) FS ;
- flop_86 SDFHx1_ASAP7_75t_L + PLACED ( 15390 2430 ) FS ;
- flop_87 SDFHx1_ASAP7_75t_L + PLACED ( 16740 2430 ) FS ;
- flop_88 SDFHx1_ASAP7_75t_L + PLACED ( 18090 2430 ) FS ;
- flop_89 SDFHx1_ASAP7_75t_L + PLACED ( 19440 2430 ) FS ;
- flop_90 SDFHx1_ASAP7_75t_L + PLACED ( 540 2700 ) N ;
- flop_91 SDFHx1_ASAP7_75t_L + PLACED ( 1890 2700 ) N ;
- flop_92 SDFHx1_ASAP7_75t_L + PLACED ( 3240 2700 ) N ;
- flop_93 SDFHx1_ASAP7_75t_L + PLACED ( 4590 2700 ) N ;
- flop_94 SDFHx1_ASAP7_75t_L + PLACED ( 5940 2700 ) N ;
- flop_95 SDFHx1_ASAP7_75t_L + PLACED ( 7290 2700 ) N ;
- flop_96 SDFHx1_ASAP7_75t_L + PLACED ( 8640 2700 ) N ;
- flop_97 SDFHx1_ASAP7_75t_L + PLACED ( 9990 2700 ) N ;
- flop_98 SDFHx1_ASAP7_75t_L + PLACED ( 11340 2700 ) N ;
- flop_99 SDFHx1_ASAP7_75t_L + PLACED ( 12690 2700 ) N ;
- flop_100 SDFHx1_ASAP7_75t_L + PLACED ( 14040 2700 ) N ;
- flop_101 SDFHx1_ASAP7_75t_L + PLACED ( 15390 2700 ) N ;
- flop_102 SDFHx1_ASAP7_75t_L + PLACED ( 16740 2700 ) N ;
- flop_103 SDFHx1_ASAP7_75t_L + PLACED ( 18090 2700 ) N ;
- flop_104 SDFHx1_ASAP7_75t_L + PLACED ( 19440 2700 ) N ;
- flop_105 SDFHx1_ASAP7_75t_L + PLACED ( 540 2970 ) FS ;
- flop_106 SDFHx1_ASAP7_75t_L + PLACED ( 1890 2970 ) FS ;
- flop_107 SDFHx1_ASAP7_75t_L + PLACED ( 3240 2970 ) FS ;
- flop_108 SDFHx1_ASAP7_75t_L + PLACED ( 4590 2970 ) FS ;
- flop_109 SDFHx1_ASAP7_75t_L + PLACED ( 5940 2970 ) FS ;
- flop_110 SDFHx1_ASAP7_75t_L + PLACED ( 7290 2970 ) FS ;
- flop_111 SDFHx1_ASAP7_75t_L + PLACED ( 8640 2970 ) FS ;
- flop_112 SDFHx1_ASAP7_75t_L + PLACED ( 9990 2970 ) FS ;
- flop_113 SDFHx1_ASAP7_75t_L + PLACED ( 11340 2970 ) FS ;
- flop_114 SDFHx1_ASAP7_75t_L + PLACED ( 12690 2970 ) FS ;
- flop_115 SDFHx1_ASAP7_75t_L + PLACED ( 14040 2970 ) FS ;
- flop_116 SDFHx1_ASAP7_75t_L + PLACED ( 15390 2970 ) FS ;
- flop_117 SDFHx1_ASAP7_75t_L + PLACED ( 16740 2970 ) FS ;
- flop_118 SDFHx1_ASAP7_75t_L + PLACED ( 18090 2970 ) FS ;
- flop_119 SDFHx1_ASAP7_75t_L + PLACED ( 19440 2970 ) FS ;
- flop_120 SDFHx1_ASAP7_75t_L + PLACED ( 540 3240 ) N ;
- flop_121 SDFHx1_ASAP7_75t_L + PLACED ( 1890 3240 ) N ;
- flop_122 SDFHx1_ASAP7_75t_L + PLACED ( 3240 3240 ) N ;
- flop_123 SDFHx1_ASAP7_75t_L + PLACED ( 4590 3240 ) N ;
- flop_124 SDFHx1_ASAP7_75t_L + PLACED ( 5940 3240 ) N ;
- flop_125 SDFHx1_ASAP7_75t_L + PLACED ( 7290 3240 ) N ;
- flop_126 SDFHx1_ASAP7_75t_L + PLACED ( 8640 3240 ) N ;
- flop_127 SDFHx1_ASAP7_75t_L + PLACED ( 9990 3240 ) N ;
- flop_128 SDFHx1_ASAP7_75t_L + PLACED ( 11340 3240 ) N ;
- flop_129 SDFHx1_ASAP7_75t_L + PLACED ( 12690 3240 ) N ;
- flop_130 SDFHx1_ASAP7_75t_L + PLACED ( 14040 3240 ) N ;
- flop_131 SDFHx1_ASAP7_75t_L + PLACED ( 15390 3240 ) N ;
- flop_132 SDFHx1_ASAP7_75t_L + PLACED ( 16740 3240 ) N ;
- flop_133 SDFHx1_ASAP7_75t_L + PLACED ( 18090 3240 ) N ;
- flop_134 SDFHx1_ASAP7_75t_L + PLACED ( 19440 3240 ) N ;
- flop_135 SDFHx1_ASAP7_75t_L + PLACED ( 540 3510 ) FS ;
- flop_136 SDFHx1_ASAP7_75t_L + PLACED ( 1890 3510 ) FS ;
- flop_137 SDFHx1_ASAP7_75t_L + PLACED ( 3240 3510 ) FS ;
- flop_138 SDFHx1_ASAP7_75t_L + PLACED ( 4590 3510 ) FS ;
- flop_139 SDFHx1_ASAP7_75t_L + PLACED ( 5940 3510 ) FS ;
- flop_140 SDFHx1_ASAP7_75t_L + PLACED ( 7290 3510 ) FS ;
- flop_141 SDFHx1_ASAP7_75t_L + PLACED ( 8640 3510 ) FS ;
- flop_142 SDFHx1_ASAP7_75t_L + PLACED ( 9990 3510 ) FS ;
- flop_143 SDFHx1_ASAP7_75t_L + PLACED ( 11340 3510 ) FS ;
- flop_144 SDFHx1_ASAP7_75t_L + PLACED ( 12690 3510 ) FS ;
- flop_145 SDFHx1_ASAP7_75t_L + PLACED ( 14040 3510 ) FS ;
- flop_146 SDFHx1_ASAP7_75t_L + PLACED ( 15390 3510 ) FS ;
- flop_147 SDFHx1_ASAP7_75t_L + PLACED ( 16740 3510 ) FS ;
- flop_148 SDFHx1_ASAP7_75t_L + PLACED ( 18090 3510 ) FS ;
- flop_149 SDFHx1_ASAP7_75t_L + PLACED ( 19440 3510 ) FS ;
- flop_150 SDFHx1_ASAP7_75t_L + PLACED ( 540 3780 ) N ;
- flop_151 SDFHx1_ASAP7_75t_L + PLACED ( 1890 3780 ) N ;
- flop_152 SDFHx1_ASAP7_75t_L + PLACED ( 3240 3780 ) N ;
- flop_153 SDFHx1_ASAP7_75t_L + PLACED ( 4590 3780 ) N ;
- flop_154 SDFHx1_ASAP7_75t_L + PLACED ( 5940 3780 ) N ;
- flop_155 SDFHx1_ASAP7_75t_L + PLACED ( 7290 3780 ) N ;
- flop_156 SDFHx1_ASAP7_75t_L + PLACED ( 8640 3780 ) N ;
- flop_157 SDFHx1_ASAP7_75t_L + PLACED ( 9990 3780 ) N ;
- flop_158 SDFHx1_ASAP7_75t_L + PLACED ( 11340 3780 ) N ;
- flop_159 SDFHx1_ASAP7_75t_L + PLACED ( 12690 3780 ) N ;
- flop_160 SDFHx1_ASAP7_75t_L + PLACED ( 14040 3780 ) N ;
- flop_161 SDFHx1_ASAP7_75t_L + PLACED ( 15390 3780 ) N ;
- flop_162 SDFHx1_ASAP7_75t_L + PLACED ( 16740 3780 ) N ;
- flop_163 SDFHx1_ASAP7_75t_L + PLACED ( 18090 3780 ) N ;
- flop_164 SDFHx1_ASAP7_75t_L + PLACED ( 19440 3780 ) N ;
- flop_165 SDFHx1_ASAP7_75t_L + PLACED ( 540 4050 ) FS ;
- flop_166 SDFHx1_ASAP7_75t_L + PLACED ( 1890 4050 ) FS ;
- flop_167 SDFHx1_ASAP7_75t_L + PLACED ( 3240 4050 ) FS ;
- flop_168 SDFHx1_ASAP7_75t_L + PLACED ( 4590 4050 ) FS ;
- flop_169 SDFHx1_ASAP7_75t_L + PLACED ( 5940 4050 ) FS ;
- flop_170 SDFHx1_ASAP7_75t_L + PLACED ( 7290 4050 ) FS ;
- flop_171 SDFHx1_ASAP7_75t_L + PLACED ( 8640 4050 ) FS ;
- flop_172 SDFHx1_ASAP7_75t_L + PLACED ( 9990 4050 ) FS ;
- flop_173 SDFHx1_ASAP7_75t_L + PLACED ( 11340 4050 ) FS ;
- flop_174 SDFHx1_ASAP7_75t_L + PLACED ( 12690 4050 ) FS ;
- flop_175 SDFHx1_ASAP7_75t_L + PLACED ( 14040 4050 ) FS ;
- flop_176 SDFHx1_ASAP7_75t_L + PLACED ( 15390 4050 ) FS ;
- flop_177 SDFHx1_ASAP7_75t_L + PLACED ( 16740 4050 ) FS ;
- flop_178 SDFHx1_ASAP7_75t_L + PLACED ( 18090 4050 ) FS ;
- flop_179 SDFHx1_ASAP7_75t_L + PLACED ( 19440 4050 ) FS ;
- flop_180 SDFHx1_ASAP7_75t_L + PLACED ( 540 4320 ) N ;
- flop_181 SDFHx1_ASAP7_75t_L + PLACED ( 1890 4320 ) N ;
- flop_182 SDFHx1_ASAP7_75t_L + PLACED ( 3240 4320 ) N ;
- flop_183 SDFHx1_ASAP7_75t_L + PLACED ( 4590 4320 ) N ;
- flop_184 SDFHx1_ASAP7_75t_L + PLACED ( 5940 4320 ) N ;
- flop_185 SDFHx1_ASAP7_75t_L + PLACED ( 7290 4320 ) N ;
- flop_186 SDFHx1_ASAP7_75t_L + PLACED ( 8640 4320 ) N ;
- flop_187 SDFHx1_ASAP7_75t_L + PLACED ( 9990 4320 ) N ;
- flop_188 SDFHx1_ASAP7_75t_L + PLACED ( 11340 4320 ) N ;
- flop_189 SDFHx1_ASAP7_75t_L + PLACED ( 12690 4320 ) N ;
- flop_190 SDFHx1_ASAP7_75t_L + PLACED ( 14040 4320 ) N ;
- flop_191 SDFHx1_ASAP7_75t_L + PLACED ( 15390 4320 ) N ;
- flop_192 SDFHx1_ASAP7_75t_L + PLACED ( 16740 4320 ) N ;
- flop_193 SDFHx1_ASAP7_75t_L + PLACED ( 18090 4320 ) N ;
- flop_194 SDFHx1_ASAP7_75t_L + PLACED ( 19440 4320 ) N ;
- flop_195 SDFHx1_ASAP7_75t_L + PLACED ( 540 4590 ) FS ;
- flop_196 SDFHx1_ASAP7_75t_L + PLACED ( 1890 4590 ) FS ;
- flop_197 SDFHx1_ASAP7_75t_L + PLACED ( 3240 4590 ) FS ;
- flop_198 SDFHx1_ASAP7_75t_L + PLACED ( 4590 4590 ) FS ;
- flop_199 SDFHx1_ASAP7_75t_L + PLACED ( 5940 4590 ) FS ;
- flop_200 SDFHx1_ASAP7_75t_L + PLACED ( 7290 4590 ) FS ;
- flop_201 SDFHx1_ASAP7_75t_L + PLACED ( 8640 4590 ) FS ;
- flop_202 SDFHx1_ASAP7_75t_L + PLACED ( 9990 4590 ) FS ;
- flop_203 SDFHx1_ASAP7_75t_L + PLACED ( 11340 4590 ) FS ;
- flop_204 SDFHx1_ASAP7_75t_L + PLACED ( 12690 4590 ) FS ;
- flop_205 SDFHx1_ASAP7_75t_L + PLACED ( 14040 4590 ) FS ;
- flop_206 SDFHx1_ASAP7_75t_L + PLACED ( 15390 4590 ) FS ;
- flop_207 SDFHx1_ASAP7_75t_L + PLACED ( 16740 4590 ) FS ;
- flop_208 SDFHx1_ASAP7_75t_L + PLACED ( 18090 4590 ) FS ;
- flop_209 SDFHx1_ASAP7_75t_L + PLACED ( 19440 4590 ) FS ;
- flop_210 SDFHx1_ASAP7_75t_L + PLACED ( 540 4860 ) N ;
- flop_211 SDFHx1_ASAP7_75t_L + PLACED ( 1890 4860 ) N ;
- flop_212 SDFHx1_ASAP7_75t_L + PLACED ( 3240 4860 ) N ;
- flop_213 SDFHx1_ASAP7_75t_L + PLACED ( 4590 4860 ) N ;
- flop_214 SDFHx1_ASAP7_75t_L + PLACED ( 5940 4860 ) N ;
- flop_215 SDFHx1_ASAP7_75t_L + PLACED ( 7290 4860 ) N ;
- flop_216 SDFHx1_ASAP7_75t_L + PLACED ( 8640 4860 ) N ;
- flop_217 SDFHx1_ASAP7_75t_L + PLACED ( 9990 4860 ) N ;
- flop_218 SDFHx1_ASAP7_75t_L + PLACED ( 11340 4860 ) N ;
- flop_219 SDFHx1_ASAP7_75t_L + PLACED ( 12690 4860 ) N ;
- flop_220 SDFHx1_ASAP7_75t_L + PLACED ( 14040 4860 ) N ;
- flop_221 SDFHx1_ASAP7_75t_L + PLACED ( 15390 4860 ) N ;
- flop_222 SDFHx1_ASAP7_75t_L + PLACED ( 16740 4860 ) N ;
- flop_223 SDFHx1_ASAP7_75t_L + PLACED ( 18090 4860 ) N ;
- flop_224 SDFHx1_ASAP7_75t_L + PLACED ( 19440 4860 ) N ;
- flop_225 SDFHx1_ASAP7_75t_L + PLACED ( 540 5130 ) FS ;
- flop_226 SDFHx1_ASAP7_75t_L + PLACED ( 1890 5130 ) FS ;
- flop_227 SDFHx1_ASAP7_75t_L + PLACED ( 3240 5130 ) FS ;
- flop_228 SDFHx1_ASAP7_75t_L + PLACED ( 4590 5130 ) FS ;
- flop_229 SDFHx1_ASAP7_75t_L + PLACED ( 5940 5130 ) FS ;
- flop_230 SDFHx1_ASAP7_75t_L + PLACED ( 7290 5130 ) FS ;
- flop_231 SDFHx1_ASAP7_75t_L + PLACED ( 8640 5130 ) FS ;
- flop_232 SDFHx1_ASAP7_75t_L + PLACED ( 9990 5130 ) FS ;
- flop_233 SDFHx1_ASAP7_75t_L + PLACED ( 11340 5130 ) FS ;
- flop_234 SDFHx1_ASAP7_75t_L + PLACED ( 12690 5130 ) FS ;
- flop_235 SDFHx1_ASAP7_75t_L + PLACED ( 14040 5130 ) FS ;
- flop_236 SDFHx1_ASAP7_75t_L + PLACED ( 15390 5130 ) FS ;
- flop_237 SDFHx1_ASAP7_75t_L + PLACED ( 16740 5130 ) FS ;
- flop_238 SDFHx1_ASAP7_75t_L + PLACED ( 18090 5130 ) FS ;
- flop_239 SDFHx1_ASAP7_75t_L + PLACED ( 19440 5130 ) FS ;
- flop_240 SDFHx1_ASAP7_75t_L + PLACED ( 540 5400 ) N ;
- flop_241 SDFHx1_ASAP7_75t_L + PLACED ( 1890 5400 ) N ;
- flop_242 SDFHx1_ASAP7_75t_L + PLACED ( 3240 5400 ) N ;
- flop_243 SDFHx1_ASAP7_75t_L + PLACED ( 4590 5400 ) N ;
- flop_244 SDFHx1_ASAP7_75t_L + PLACED ( 5940 5400 ) N ;
- flop_245 SDFHx1_ASAP7_75t_L + PLACED ( 7290 5400 ) N ;
- flop_246 SDFHx1_ASAP7_75t_L + PLACED ( 8640 5400 ) N ;
- flop_247 SDFHx1_ASAP7_75t_L + PLACED ( 9990 5400 ) N ;
- flop_248 SDFHx1_ASAP7_75t_L + PLACED ( 11340 5400 ) N ;
- flop_249 SDFHx1_ASAP7_75t_L + PLACED ( 12690 5400 ) N ;
- flop_250 SDFHx1_ASAP7_75t_L + PLACED ( 14040 5400 ) N ;
- flop_251 SDFHx1_ASAP7_75t_L + PLACED ( 15390 5400 ) N ;
- flop_252 SDFHx1_ASAP7_75t_L + PLACED ( 16740 5400 ) N ;
- flop_253 SDFHx1_ASAP7_75t_L + PLACED ( 18090 5400 ) N ;
- flop_254 SDFHx1_ASAP7_75t_L + PLACED ( 19440 5400 ) N ;
- flop_255 SDFHx1_ASAP7_75t_L + PLACED ( 540 5670 ) FS ;
- flop_256 SDFHx1_ASAP7_75t_L + PLACED ( 1890 5670 ) FS ;
- flop_257 SDFHx1_ASAP7_75t_L + PLACED ( 3240 5670 ) FS ;
- flop_258 SDFHx1_ASAP7_75t_L + PLACED ( 4590 5670 ) FS ;
- flop_259 SDFHx1_ASAP7_75t_L + PLACED ( 5940 5670 ) FS ;
- flop_260 SDFHx1_ASAP7_75t_L + PLACED ( 7290 5670 ) FS ;
- flop_261 SDFHx1_ASAP7_75t_L + PLACED ( 8640 5670 ) FS ;
- flop_262 SDFHx1_ASAP7_75t_L + PLACED ( 9990 5670 ) FS ;
- flop_263 SDFHx1_ASAP7_75t_L + PLACED ( 11340 5670 ) FS ;
- flop_264 SDFHx1_ASAP7_75t_L + PLACED ( 12690 5670 ) FS ;
- flop_265 SDFHx1_ASAP7_75t_L + PLACED ( 14040 5670 ) FS ;
- flop_266 SDFHx1_ASAP7_75t_L + PLACED ( 15390 5670 ) FS ;
- flop_267 SDFHx1_ASAP7_75t_L + PLACED ( 16740 5670 ) FS ;
- flop_268 SDFHx1_ASAP7_75t_L + PLACED ( 18090 5670 ) FS ;
END COMPONENTS
PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 600 ) + PLACED ( 2004 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 600 ) + PLACED ( 4404 0 ) N ;
- d + NET d + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 600 ) + PLACED ( 6804 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 600 ) + PLACED ( 9204 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 600 ) + PLACED ( 11604 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 600 ) + PLACED ( 14004 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 600 ) + PLACED ( 16404 0 ) N ;
END PINS
NETS 273 ;
- clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK ) ( flop_6 CLK ) ( flop_7 CLK ) ( flop_8 CLK ) ( flop_9 CLK ) ( flop_10 CLK ) ( flop_11 CLK ) ( flop_12 CLK ) ( flop_13 CLK ) ( flop_14 CLK ) ( flop_15 CLK ) ( flop_16 CLK ) ( flop_17 CLK ) ( flop_18 CLK ) ( flop_19 CLK ) ( flop_20 CLK ) ( flop_21 CLK ) ( flop_22 CLK ) ( flop_23 CLK ) ( flop_24 CLK ) ( flop_25 CLK ) ( flop_26 CLK ) ( flop_27 CLK ) ( flop_28 CLK ) ( flop_29 CLK ) ( flop_30 CLK ) ( flop_31 CLK ) ( flop_32 CLK ) ( flop_33 CLK ) ( flop_34 CLK ) ( flop_35 CLK ) ( flop_36 CLK ) ( flop_37 CLK ) ( flop_38 CLK ) ( flop_39 CLK ) ( flop_40 CLK ) ( flop_41 CLK ) ( flop_42 CLK ) ( flop_43 CLK ) ( flop_44 CLK ) ( flop_45 CLK ) ( flop_46 CLK ) ( flop_47 CLK ) ( flop_48 CLK ) ( flop_49 CLK ) ( flop_50 CLK ) ( flop_51 CLK ) ( flop_52 CLK ) ( flop_53 CLK ) ( flop_54 CLK ) ( flop_55 CLK ) ( flop_56 CLK ) ( flop_57 CLK ) ( flop_58 CLK ) ( flop_59 CLK ) ( flop_60 CLK ) ( flop_61 CLK ) ( flop_62 CLK ) ( flop_63 CLK ) ( flop_64 CLK ) ( flop_65 CLK ) ( flop_66 CLK ) ( flop_67 CLK ) ( flop_68 CLK ) ( flop_69 CLK ) ( flop_70 CLK ) ( flop_71 CLK ) ( flop_72 CLK ) ( flop_73 CLK ) ( flop_74 CLK ) ( flop_75 CLK ) ( flop_76 CLK ) ( flop_77 CLK ) ( flop_78 CLK ) ( flop_79 CLK ) ( flop_80 CLK ) ( flop_81 CLK ) ( flop_82 CLK ) ( flop_83 CLK ) ( flop_84 CLK ) ( flop_85 CLK ) ( flop_86 CLK ) ( flop_87 CLK ) ( flop_88 CLK ) ( flop_89 CLK ) ( flop_90 CLK ) ( flop_91 CLK ) ( flop_92 CLK ) ( flop_93 CLK ) ( flop_94 CLK ) ( flop_95 CLK ) ( flop_96 CLK ) ( flop_97 CLK ) ( flop_98 CLK ) ( flop_99 CLK ) ( flop_100 CLK ) ( flop_101 CLK ) ( flop_102 CLK ) ( flop_103 CLK ) ( flop_104 CLK ) ( flop_105 CLK ) ( flop_106 CLK ) ( flop_107 CLK ) ( flop_108 CLK ) ( flop_109 CLK ) ( flop_110 CLK ) ( flop_111 CLK ) ( flop_112 CLK ) ( flop_113 CLK ) ( flop_114 CLK ) ( flop_115 CLK ) ( flop_116 CLK ) ( flop_117 CLK ) ( flop_118 CLK ) ( flop_119 CLK ) ( flop_120 CLK ) ( flop_121 CLK ) ( flop_122 CLK ) ( flop_123 CLK ) ( flop_124 CLK ) ( flop_125 CLK ) ( flop_126 CLK ) ( flop_127 CLK ) ( flop_128 CLK ) ( flop_129 CLK ) ( flop_130 CLK ) ( flop_131 CLK ) ( flop_132 CLK ) ( flop_133 CLK ) ( flop_134 CLK ) ( flop_135 CLK ) ( flop_136 CLK ) ( flop_137 CLK ) ( flop_138 CLK ) ( flop_139 CLK ) ( flop_140 CLK ) ( flop_141 CLK ) ( flop_142 CLK ) ( flop_143 CLK ) ( flop_144 CLK ) ( flop_145 CLK ) ( flop_146 CLK ) ( flop_147 CLK ) ( flop_148 CLK ) ( flop_149 CLK ) ( flop_150 CLK ) ( flop_151 CLK ) ( flop_152 CLK ) ( flop_153 CLK ) ( flop_154 CLK ) ( flop_155 CLK ) ( flop_156 CLK ) ( flop_157 CLK ) ( flop_158 CLK ) ( flop_159 CLK ) ( flop_160 CLK ) ( flop_161 CLK ) ( flop_162 CLK ) ( flop_163 CLK ) ( flop_164 CLK ) ( flop_165 CLK ) ( flop_166 CLK ) ( flop_167 CLK ) ( flop_168 CLK ) ( flop_169 CLK ) ( flop_170 CLK ) ( flop_171 CLK ) ( flop_172 CLK ) ( flop_173 CLK ) ( flop_174 CLK ) ( flop_175 CLK ) ( flop_176 CLK ) ( flop_177 CLK ) ( flop_178 CLK ) ( flop_179 CLK ) ( flop_180 CLK ) ( flop_181 CLK ) ( flop_182 CLK ) ( flop_183 CLK ) ( flop_184 CLK ) ( flop_185 CLK ) ( flop_186 CLK ) ( flop_187 CLK ) ( flop_188 CLK ) ( flop_189 CLK ) ( flop_190 CLK ) ( flop_191 CLK ) ( flop_192 CLK ) ( flop_193 CLK ) ( flop_194 CLK ) ( flop_195 CLK ) ( flop_196 CLK ) ( flop_197 CLK ) ( flop_198 CLK ) ( flop_199 CLK ) ( flop_200 CLK ) ( flop_201 CLK ) ( flop_202 CLK ) ( flop_203 CLK ) ( flop_204 CLK ) ( flop_205 CLK ) ( flop_206 CLK ) ( flop_207 CLK ) ( flop_208 CLK ) ( flop_209 CLK ) ( flop_210 CLK ) ( flop_211 CLK ) ( flop_212 CLK ) ( flop_213 CLK ) ( flop_214 CLK ) ( flop_215 CLK ) ( flop_216 CLK ) ( flop_217 CLK ) ( flop_218 CLK ) ( flop_219 CLK ) ( flop_220 CLK ) ( flop_221 CLK ) ( flop_222 CLK ) ( flop_223 CLK ) ( flop_224 CLK ) ( flop_225 CLK ) ( flop_226 CLK ) ( flop_227 CLK ) ( flop_228 CLK ) ( flop_229 CLK ) ( flop_230 CLK ) ( flop_231 CLK ) ( flop_232 CLK ) ( flop_233 CLK ) ( flop_234 CLK ) ( flop_235 CLK ) ( flop_236 CLK ) ( flop_237 CLK ) ( flop_238 CLK ) ( flop_239 CLK ) ( flop_240 CLK ) ( flop_241 CLK ) ( flop_242 CLK ) ( flop_243 CLK ) ( flop_244 CLK ) ( flop_245 CLK ) ( flop_246 CLK ) ( flop_247 CLK ) ( flop_248 CLK ) ( flop_249 CLK ) ( flop_250 CLK ) ( flop_251 CLK ) ( flop_252 CLK ) ( flop_253 CLK ) ( flop_254 CLK ) ( flop_255 CLK ) ( flop_256 CLK ) ( flop_257 CLK ) ( flop_258 CLK ) ( flop_259 CLK ) ( flop_260 CLK ) ( flop_261 CLK ) ( flop_262 CLK ) ( flop_263 CLK ) ( flop_264 CLK ) ( flop_265 CLK ) ( flop_266 CLK ) ( flop_267 CLK ) ( flop_268 CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( flop_0 SE ) ( flop_1 SE ) ( flop_2 SE ) ( flop_3 SE ) ( flop_4 SE ) ( flop_5 SE ) ( flop_6 SE ) ( flop_8 SE ) ( flop_9 SE ) ( flop_10 SE ) ( flop_11 SE ) ( flop_12 SE ) ( flop_13 SE ) ( flop_14 SE ) ( flop_15 SE ) ( flop_16 SE ) ( flop_17 SE ) ( flop_18 SE ) ( flop_19 SE ) ( flop_20 SE ) ( flop_21 SE ) ( flop_22 SE ) ( flop_23 SE ) ( flop_24 SE ) ( flop_25 SE ) ( flop_26 SE ) ( flop_27 SE ) ( flop_28 SE ) ( flop_29 SE ) ( flop_30 SE ) ( flop_31 SE ) ( flop_32 SE ) ( flop_33 SE ) ( flop_34 SE ) ( flop_35 SE ) ( flop_36 SE ) ( flop_37 SE ) ( flop_38 SE ) ( flop_39 SE ) ( flop_40 SE ) ( flop_41 SE ) ( flop_42 SE ) ( flop_43 SE ) ( flop_44 SE ) ( flop_45 SE ) ( flop_46 SE ) ( flop_47 SE ) ( flop_48 SE ) ( flop_49 SE ) ( flop_50 SE ) ( flop_51 SE ) ( flop_52 SE ) ( flop_53 SE ) ( flop_54 SE ) ( flop_55 SE ) ( flop_56 SE ) ( flop_57 SE ) ( flop_58 SE ) ( flop_59 SE ) ( flop_60 SE ) ( flop_61 SE ) ( flop_62 SE ) ( flop_63 SE ) ( flop_64 SE ) ( flop_65 SE ) ( flop_66 SE ) ( flop_67 SE ) ( flop_68 SE ) ( flop_69 SE ) ( flop_70 SE ) ( flop_71 SE ) ( flop_72 SE ) ( flop_73 SE ) ( flop_74 SE ) ( flop_75 SE ) ( flop_76 SE ) ( flop_77 SE ) ( flop_78 SE ) ( flop_79 SE ) ( flop_80 SE ) ( flop_81 SE ) ( flop_82 SE ) ( flop_83 SE ) ( flop_84 SE ) ( flop_85 SE ) ( flop_86 SE ) ( flop_87 SE ) ( flop_88 SE ) ( flop_89 SE ) ( flop_90 SE ) ( flop_91 SE ) ( flop_92 SE ) ( flop_93 SE ) ( flop_94 SE ) ( flop_95 SE ) ( flop_96 SE ) ( flop_97 SE ) ( flop_98 SE ) ( flop_99 SE ) ( flop_100 SE ) ( flop_101 SE ) ( flop_102 SE ) ( flop_103 SE ) ( flop_104 SE ) ( flop_105 SE ) ( flop_106 SE ) ( flop_107 SE ) ( flop_108 SE ) ( flop_109 SE ) ( flop_110 SE ) ( flop_111 SE ) ( flop_112 SE ) ( flop_113 SE ) ( flop_114 SE ) ( flop_115 SE ) ( flop_116 SE ) ( flop_117 SE ) ( flop_118 SE ) ( flop_119 SE ) ( flop_120 SE ) ( flop_121 SE ) ( flop_122 SE ) ( flop_123 SE ) ( flop_124 SE ) ( flop_125 SE ) ( flop_126 SE ) ( flop_127 SE ) ( flop_128 SE ) ( flop_129 SE ) ( flop_130 SE ) ( flop_131 SE ) ( flop_132 SE ) ( flop_133 SE ) ( flop_134 SE ) ( flop_135 SE ) ( flop_136 SE ) ( flop_137 SE ) ( flop_138 SE ) ( flop_139 SE ) ( flop_140 SE ) ( flop_141 SE ) ( flop_142 SE ) ( flop_143 SE ) ( flop_144 SE ) ( flop_145 SE ) ( flop_146 SE ) ( flop_147 SE ) ( flop_148 SE ) ( flop_149 SE ) ( flop_150 SE ) ( flop_151 SE ) ( flop_152 SE ) ( flop_153 SE ) ( flop_154 SE ) ( flop_155 SE ) ( flop_156 SE ) ( flop_157 SE ) ( flop_158 SE ) ( flop_159 SE ) ( flop_160 SE ) ( flop_161 SE ) ( flop_162 SE ) ( flop_163 SE ) ( flop_164 SE ) ( flop_165 SE ) ( flop_166 SE ) ( flop_167 SE ) ( flop_168 SE ) ( flop_169 SE ) ( flop_170 SE ) ( flop_171 SE ) ( flop_172 SE ) ( flop_173 SE ) ( flop_174 SE ) ( flop_175 SE ) ( flop_176 SE ) ( flop_177 SE ) ( flop_178 SE ) ( flop_179 SE ) ( flop_180 SE ) ( flop_181 SE ) ( flop_182 SE ) ( flop_183 SE ) ( flop_184 SE ) ( flop_185 SE ) ( flop_186 SE ) ( flop_187 SE ) ( flop_188 SE ) ( flop_189 SE ) ( flop_190 SE ) ( flop_191 SE ) ( flop_192 SE ) ( flop_193 SE ) ( flop_194 SE ) ( flop_195 SE ) ( flop_196 SE ) ( flop_197 SE ) ( flop_198 SE ) ( flop_199 SE ) ( flop_200 SE ) ( flop_201 SE ) ( flop_202 SE ) ( flop_203 SE ) ( flop_204 SE ) ( flop_205 SE ) ( flop_206 SE ) ( flop_207 SE ) ( flop_208 SE ) ( flop_209 SE ) ( flop_210 SE ) ( flop_211 SE ) ( flop_212 SE ) ( flop_213 SE ) ( flop_214 SE ) ( flop_215 SE ) ( flop_216 SE ) ( flop_217 SE ) ( flop_218 SE ) ( flop_219 SE ) ( flop_220 SE ) ( flop_221 SE ) ( flop_222 SE ) ( flop_223 SE ) ( flop_224 SE ) ( flop_225 SE ) ( flop_226 SE ) ( flop_227 SE ) ( flop_228 SE ) ( flop_229 SE ) ( flop_230 SE ) ( flop_231 SE ) ( flop_232 SE ) ( flop_233 SE ) ( flop_234 SE ) ( flop_235 SE ) ( flop_236 SE ) ( flop_237 SE ) ( flop_238 SE ) ( flop_239 SE ) ( flop_240 SE ) ( flop_241 SE ) ( flop_242 SE ) ( flop_243 SE ) ( flop_244 SE ) ( flop_245 SE ) ( flop_246 SE ) ( flop_247 SE ) ( flop_248 SE ) ( flop_249 SE ) ( flop_250 SE ) ( flop_251 SE ) ( flop_252 SE ) ( flop_253 SE ) ( flop_254 SE ) ( flop_255 SE ) ( flop_256 SE ) ( flop_257 SE ) ( flop_258 SE ) ( flop_259 SE ) ( flop_260 SE ) ( flop_261 SE ) ( flop_262 SE ) ( flop_263 SE ) ( flop_264 SE ) ( flop_265 SE ) ( flop_266 SE ) ( flop_267 SE ) ( flop_268 SE ) ;
- d ( PIN d ) ( flop_0 D ) ( flop_1 D ) ( flop_2 D ) ( flop_3 D ) ( flop_4 D ) ( flop_5 D ) ( flop_6 D ) ( flop_7 D ) ( flop_8 D ) ( flop_9 D ) ( flop_10 D ) ( flop_11 D ) ( flop_12 D ) ( flop_13 D ) ( flop_14 D ) ( flop_15 D ) ( flop_16 D ) ( flop_17 D ) ( flop_18 D ) ( flop_19 D ) ( flop_20 D ) ( flop_21 D ) ( flop_22 D ) ( flop_23 D ) ( flop_24 D ) ( flop_25 D ) ( flop_26 D ) ( flop_27 D ) ( flop_28 D ) ( flop_29 D ) ( flop_30 D ) ( flop_31 D ) ( flop_32 D ) ( flop_33 D ) ( flop_34 D ) ( flop_35 D ) ( flop_36 D ) ( flop_37 D ) ( flop_38 D ) ( flop_39 D ) ( flop_40 D ) ( flop_41 D ) ( flop_42 D ) ( flop_43 D ) ( flop_44 D ) ( flop_45 D ) ( flop_46 D ) ( flop_47 D ) ( flop_48 D ) ( flop_49 D ) ( flop_50 D ) ( flop_51 D ) ( flop_52 D ) ( flop_53 D ) ( flop_54 D ) ( flop_55 D ) ( flop_56 D ) ( flop_57 D ) ( flop_58 D ) ( flop_59 D ) ( flop_60 D ) ( flop_61 D ) ( flop_62 D ) ( flop_63 D ) ( flop_64 D ) ( flop_65 D ) ( flop_66 D ) ( flop_67 D ) ( flop_68 D ) ( flop_69 D ) ( flop_70 D ) ( flop_71 D ) ( flop_72 D ) ( flop_73 D ) ( flop_74 D ) ( flop_75 D ) ( flop_76 D ) ( flop_77 D ) ( flop_78 D ) ( flop_79 D ) ( flop_80 D ) ( flop_81 D ) ( flop_82 D ) ( flop_83 D ) ( flop_84 D ) ( flop_85 D ) ( flop_86 D ) ( flop_87 D ) ( flop_88 D ) ( flop_89 D ) ( flop_90 D ) ( flop_91 D ) ( flop_92 D ) ( flop_93 D ) ( flop_94 D ) ( flop_95 D ) ( flop_96 D ) ( flop_97 D ) ( flop_98 D ) ( flop_99 D ) ( flop_100 D ) ( flop_101 D ) ( flop_102 D ) ( flop_103 D ) ( flop_104 D ) ( flop_105 D ) ( flop_106 D ) ( flop_107 D ) ( flop_108 D ) ( flop_109 D ) ( flop_110 D ) ( flop_111 D ) ( flop_112 D ) ( flop_113 D ) ( flop_114 D ) ( flop_115 D ) ( flop_116 D ) ( flop_117 D ) ( flop_118 D ) ( flop_119 D ) ( flop_120 D ) ( flop_121 D ) ( flop_122 D ) ( flop_123 D ) ( flop_124 D ) ( flop_125 D ) ( flop_126 D ) ( flop_127 D ) ( flop_128 D ) ( flop_129 D ) ( flop_130 D ) ( flop_131 D ) ( flop_132 D ) ( flop_133 D ) ( flop_134 D ) ( flop_135 D ) ( flop_136 D ) ( flop_137 D ) ( flop_138 D ) ( flop_139 D ) ( flop_140 D ) ( flop_141 D ) ( flop_142 D ) ( flop_143 D ) ( flop_144 D ) ( flop_145 D ) ( flop_146 D ) ( flop_147 D ) ( flop_148 D ) ( flop_149 D ) ( flop_150 D ) ( flop_151 D ) ( flop_152 D ) ( flop_153 D ) ( flop_154 D ) ( flop_155 D ) ( flop_156 D ) ( flop_157 D ) ( flop_158 D ) ( flop_159 D ) ( flop_160 D ) ( flop_161 D ) ( flop_162 D ) ( flop_163 D ) ( flop_164 D ) ( flop_165 D ) ( flop_166 D ) ( flop_167 D ) ( flop_168 D ) ( flop_169 D ) ( flop_170 D ) ( flop_171 D ) ( flop_172 D ) ( flop_173 D ) ( flop_174 D ) ( flop_175 D ) ( flop_176 D ) ( flop_177 D ) ( flop_178 D ) ( flop_179 D ) ( flop_180 D ) ( flop_181 D ) ( flop_182 D ) ( flop_183 D ) ( flop_184 D ) ( flop_185 D ) ( flop_186 D ) ( flop_187 D ) ( flop_188 D ) ( flop_189 D ) ( flop_190 D ) ( flop_191 D ) ( flop_192 D ) ( flop_193 D ) ( flop_194 D ) ( flop_195 D ) ( flop_196 D ) ( flop_197 D ) ( flop_198 D ) ( flop_199 D ) ( flop_200 D ) ( flop_201 D ) ( flop_202 D ) ( flop_203 D ) ( flop_204 D ) ( flop_205 D ) ( flop_206 D ) ( flop_207 D ) ( flop_208 D ) ( flop_209 D ) ( flop_210 D ) ( flop_211 D ) ( flop_212 D ) ( flop_213 D ) ( flop_214 D ) ( flop_215 D ) ( flop_216 D ) ( flop_217 D ) ( flop_218 D ) ( flop_219 D ) ( flop_220 D ) ( flop_221 D ) ( flop_222 D ) ( flop_223 D ) ( flop_224 D ) ( flop_225 D ) ( flop_226 D ) ( flop_227 D ) ( flop_228 D ) ( flop_229 D ) ( flop_230 D ) ( flop_231 D ) ( flop_232 D ) ( flop_233 D ) ( flop_234 D ) ( flop_235 D ) ( flop_236 D ) ( flop_237 D ) ( flop_238 D ) ( flop_239 D ) ( flop_240 D ) ( flop_241 D ) ( flop_242 D ) ( flop_243 D ) ( flop_244 D ) ( flop_245 D ) ( flop_246 D ) ( flop_247 D ) ( flop_248 D ) ( flop_249 D ) ( flop_250 D ) ( flop_251 D ) ( flop_252 D ) ( flop_253 D ) ( flop_254 D ) ( flop_255 D ) ( flop_256 D ) ( flop_257 D ) ( flop_258 D ) ( flop_259 D ) ( flop_260 D ) ( flop_261 D ) ( flop_262 D ) ( flop_263 D ) ( flop_264 D ) ( flop_265 D ) ( flop_266 D ) ( flop_267 D ) ( flop_268 D ) ;
- scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) ;
- q_0 ( flop_0 QN ) ( flop_1 SI ) ;
- q_1 ( flop_1 QN ) ( flop_2 SI ) ;
- q_2 ( flop_2 QN ) ( flop_3 SI ) ;
- q_3 ( flop_3 QN ) ( flop_4 SI ) ;
- q_4 ( flop_4 QN ) ( flop_5 SI ) ;
- q_5 ( flop_5 QN ) ( flop_6 SI ) ;
- q_6 ( flop_6 QN ) ( flop_8 SI ) ;
- q_8 ( flop_8 QN ) ( flop_9 SI ) ;
- q_9 ( flop_9 QN ) ( flop_10 SI ) ;
- q_10 ( flop_10 QN ) ( flop_11 SI ) ;
- q_11 ( flop_11 QN ) ( flop_12 SI ) ;
- q_12 ( flop_12 QN ) ( flop_13 SI ) ;
- q_13 ( flop_13 QN ) ( flop_14 SI ) ;
- q_14 ( flop_14 QN ) ( flop_15 SI ) ;
- q_15 ( flop_15 QN ) ( flop_16 SI ) ;
- q_16 ( flop_16 QN ) ( flop_17 SI ) ;
- q_17 ( flop_17 QN ) ( flop_18 SI ) ;
- q_18 ( flop_18 QN ) ( flop_19 SI ) ;
- q_19 ( flop_19 QN ) ( flop_20 SI ) ;
- q_20 ( flop_20 QN ) ( flop_21 SI ) ;
- q_21 ( flop_21 QN ) ( flop_22 SI ) ;
- q_22 ( flop_22 QN ) ( flop_23 SI ) ;
- q_23 ( flop_23 QN ) ( flop_24 SI ) ;
- q_24 ( flop_24 QN ) ( flop_25 SI ) ;
- q_25 ( flop_25 QN ) ( flop_26 SI ) ;
- q_26 ( flop_26 QN ) ( flop_27 SI ) ;
- q_27 ( flop_27 QN ) ( flop_28 SI ) ;
- q_28 ( flop_28 QN ) ( flop_29 SI ) ;
- q_29 ( flop_29 QN ) ( flop_30 SI ) ;
- q_30 ( flop_30 QN ) ( flop_31 SI ) ;
- q_31 ( flop_31 QN ) ( flop_32 SI ) ;
- q_32 ( flop_32 QN ) ( flop_33 SI ) ;
- q_33 ( flop_33 QN ) ( flop_34 SI ) ;
- q_34 ( flop_34 QN ) ( flop_35 SI ) ;
- q_35 ( flop_35 QN ) ( flop_36 SI ) ;
- q_36 ( flop_36 QN ) ( flop_37 SI ) ;
- q_37 ( flop_37 QN ) ( flop_38 SI ) ;
- q_38 ( flop_38 QN ) ( flop_39 SI ) ;
- q_39 ( flop_39 QN ) ( flop_40 SI ) ;
- q_40 ( flop_40 QN ) ( flop_41 SI ) ;
- q_41 ( flop_41 QN ) ( flop_42 SI ) ;
- q_42 ( flop_42 QN ) ( flop_43 SI ) ;
- q_43 ( flop_43 QN ) ( flop_44 SI ) ;
- q_44 ( flop_44 QN ) ( flop_45 SI ) ;
- q_45 ( flop_45 QN ) ( flop_46 SI ) ;
- q_46 ( flop_46 QN ) ( flop_47 SI ) ;
- q_47 ( flop_47 QN ) ( flop_48 SI ) ;
- q_48 ( flop_48 QN ) ( flop_49 SI ) ;
- q_49 ( flop_49 QN ) ( flop_50 SI ) ;
- q_50 ( flop_50 QN ) ( flop_51 SI ) ;
- q_51 ( flop_51 QN ) ( flop_52 SI ) ;
- q_52 ( flop_52 QN ) ( flop_53 SI ) ;
- q_53 ( flop_53 QN ) ( flop_54 SI ) ;
- q_54 ( flop_54 QN ) ( flop_55 SI ) ;
- q_55 ( flop_55 QN ) ( flop_56 SI ) ;
- q_56 ( flop_56 QN ) ( flop_57 SI ) ;
- q_57 ( flop_57 QN ) ( flop_58 SI ) ;
- q_58 ( flop_58 QN ) ( flop_59 SI ) ;
- q_59 ( flop_59 QN ) ( flop_60 SI ) ;
- q_60 ( flop_60 QN ) ( flop_61 SI ) ;
- q_61 ( flop_61 QN ) ( flop_62 SI ) ;
- q_62 ( flop_62 QN ) ( flop_63 SI ) ;
- q_63 ( flop_63 QN ) ( flop_64 SI ) ;
- q_64 ( flop_64 QN ) ( flop_65 SI ) ;
- q_65 ( flop_65 QN ) ( flop_66 SI ) ;
- q_66 ( flop_66 QN ) ( flop_67 SI ) ;
- q_67 ( flop_67 QN ) ( flop_68 SI ) ;
- q_68 ( flop_68 QN ) ( flop_69 SI ) ;
- q_69 ( flop_69 QN ) ( flop_70 SI ) ;
- q_70 ( flop_70 QN ) ( flop_71 SI ) ;
- q_71 ( flop_71 QN ) ( flop_72 SI ) ;
- q_72 ( flop_72 QN ) ( flop_73 SI ) ;
- q_73 ( flop_73 QN ) ( flop_74 SI ) ;
- q_74 ( flop_74 QN ) ( flop_75 SI ) ;
- q_75 ( flop_75 QN ) ( flop_76 SI ) ;
- q_76 ( flop_76 QN ) ( flop_77 SI ) ;
- q_77 ( flop_77 QN ) ( flop_78 SI ) ;
- q_78 ( flop_78 QN ) ( flop_79 SI ) ;
- q_79 ( flop_79 QN ) ( flop_80 SI ) ;
- q_80 ( flop_80 QN ) ( flop_81 SI ) ;
- q_81 ( flop_81 QN ) ( flop_82 SI ) ;
- q_82 ( flop_82 QN ) ( flop_83 SI ) ;
- q_83 ( flop_83 QN ) ( flop_84 SI ) ;
- q_84 ( flop_84 QN ) ( flop_85 SI ) ;
- q_85 ( flop_85 QN ) ( flop_86 SI ) ;
- q_86 ( flop_86 QN ) ( flop_87 SI ) ;
- q_87 ( flop_87 QN ) ( flop_88 SI ) ;
- q_88 ( flop_88 QN ) ( flop_89 SI ) ;
- q_89 ( flop_89 QN ) ( flop_90 SI ) ;
- q_90 ( flop_90 QN ) ( flop_91 SI ) ;
- q_91 ( flop_91 QN ) ( flop_92 SI ) ;
- q_92 ( flop_92 QN ) ( flop_93 SI ) ;
- q_93 ( flop_93 QN ) ( flop_94 SI ) ;
- q_94 ( flop_94 QN ) ( flop_95 SI ) ;
- q_95 ( flop_95 QN ) ( flop_96 SI ) ;
- q_96 ( flop_96 QN ) ( flop_97 SI ) ;
- q_97 ( flop_97 QN ) ( flop_98 SI ) ;
- q_98 ( flop_98 QN ) ( flop_99 SI ) ;
- q_99 ( flop_99 QN ) ( flop_100 SI ) ;
- q_100 ( flop_100 QN ) ( flop_101 SI ) ;
- q_101 ( flop_101 QN ) ( flop_102 SI ) ;
- q_102 ( flop_102 QN ) ( flop_103 SI ) ;
- q_103 ( flop_103 QN ) ( flop_104 SI ) ;
- q_104 ( flop_104 QN ) ( flop_105 SI ) ;
- q_105 ( flop_105 QN ) ( flop_106 SI ) ;
- q_106 ( flop_106 QN ) ( flop_107 SI ) ;
- q_107 ( flop_107 QN ) ( flop_108 SI ) ;
- q_108 ( flop_108 QN ) ( flop_109 SI ) ;
- q_109 ( flop_109 QN ) ( flop_110 SI ) ;
- q_110 ( flop_110 QN ) ( flop_111 SI ) ;
- q_111 ( flop_111 QN ) ( flop_112 SI ) ;
- q_112 ( flop_112 QN ) ( flop_113 SI ) ;
- q_113 ( flop_113 QN ) ( flop_114 SI ) ;
- q_114 ( flop_114 QN ) ( flop_115 SI ) ;
- q_115 ( flop_115 QN ) ( flop_116 SI ) ;
- q_116 ( flop_116 QN ) ( flop_117 SI ) ;
- q_117 ( flop_117 QN ) ( flop_118 SI ) ;
- q_118 ( flop_118 QN ) ( flop_119 SI ) ;
- q_119 ( flop_119 QN ) ( flop_120 SI ) ;
- q_120 ( flop_120 QN ) ( flop_121 SI ) ;
- q_121 ( flop_121 QN ) ( flop_122 SI ) ;
- q_122 ( flop_122 QN ) ( flop_123 SI ) ;
- q_123 ( flop_123 QN ) ( flop_124 SI ) ;
- q_124 ( flop_124 QN ) ( flop_125 SI ) ;
- q_125 ( flop_125 QN ) ( flop_126 SI ) ;
- q_126 ( flop_126 QN ) ( flop_127 SI ) ;
- q_127 ( flop_127 QN ) ( flop_128 SI ) ;
- q_128 ( flop_128 QN ) ( flop_129 SI ) ;
- q_129 ( flop_129 QN ) ( flop_130 SI ) ;
- q_130 ( flop_130 QN ) ( flop_131 SI ) ;
- q_131 ( flop_131 QN ) ( flop_132 SI ) ;
- q_132 ( flop_132 QN ) ( flop_133 SI ) ;
- q_133 ( flop_133 QN ) ( flop_134 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( flop_134 QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( flop_135 SI ) ;
- q_135 ( flop_135 QN ) ( flop_136 SI ) ;
- q_136 ( flop_136 QN ) ( flop_137 SI ) ;
- q_137 ( flop_137 QN ) ( flop_138 SI ) ;
- q_138 ( flop_138 QN ) ( flop_139 SI ) ;
- q_139 ( flop_139 QN ) ( flop_140 SI ) ;
- q_140 ( flop_140 QN ) ( flop_141 SI ) ;
- q_141 ( flop_141 QN ) ( flop_142 SI ) ;
- q_142 ( flop_142 QN ) ( flop_143 SI ) ;
- q_143 ( flop_143 QN ) ( flop_144 SI ) ;
- q_144 ( flop_144 QN ) ( flop_145 SI ) ;
- q_145 ( flop_145 QN ) ( flop_146 SI ) ;
- q_146 ( flop_146 QN ) ( flop_147 SI ) ;
- q_147 ( flop_147 QN ) ( flop_148 SI ) ;
- q_148 ( flop_148 QN ) ( flop_149 SI ) ;
- q_149 ( flop_149 QN ) ( flop_150 SI ) ;
- q_150 ( flop_150 QN ) ( flop_151 SI ) ;
- q_151 ( flop_151 QN ) ( flop_152 SI ) ;
- q_152 ( flop_152 QN ) ( flop_153 SI ) ;
- q_153 ( flop_153 QN ) ( flop_154 SI ) ;
- q_154 ( flop_154 QN ) ( flop_155 SI ) ;
- q_155 ( flop_155 QN ) ( flop_156 SI ) ;
- q_156 ( flop_156 QN ) ( flop_157 SI ) ;
- q_157 ( flop_157 QN ) ( flop_158 SI ) ;
- q_158 ( flop_158 QN ) ( flop_159 SI ) ;
- q_159 ( flop_159 QN ) ( flop_160 SI ) ;
- q_160 ( flop_160 QN ) ( flop_161 SI ) ;
- q_161 ( flop_161 QN ) ( flop_162 SI ) ;
- q_162 ( flop_162 QN ) ( flop_163 SI ) ;
- q_163 ( flop_163 QN ) ( flop_164 SI ) ;
- q_164 ( flop_164 QN ) ( flop_165 SI ) ;
- q_165 ( flop_165 QN ) ( flop_166 SI ) ;
- q_166 ( flop_166 QN ) ( flop_167 SI ) ;
- q_167 ( flop_167 QN ) ( flop_168 SI ) ;
- q_168 ( flop_168 QN ) ( flop_169 SI ) ;
- q_169 ( flop_169 QN ) ( flop_170 SI ) ;
- q_170 ( flop_170 QN ) ( flop_171 SI ) ;
- q_171 ( flop_171 QN ) ( flop_172 SI ) ;
- q_172 ( flop_172 QN ) ( flop_173 SI ) ;
- q_173 ( flop_173 QN ) ( flop_174 SI ) ;
- q_174 ( flop_174 QN ) ( flop_175 SI ) ;
- q_175 ( flop_175 QN ) ( flop_176 SI ) ;
- q_176 ( flop_176 QN ) ( flop_177 SI ) ;
- q_177 ( flop_177 QN ) ( flop_178 SI ) ;
- q_178 ( flop_178 QN ) ( flop_179 SI ) ;
- q_179 ( flop_179 QN ) ( flop_180 SI ) ;
- q_180 ( flop_180 QN ) ( flop_181 SI ) ;
- q_181 ( flop_181 QN ) ( flop_182 SI ) ;
- q_182 ( flop_182 QN ) ( flop_183 SI ) ;
- q_183 ( flop_183 QN ) ( flop_184 SI ) ;
- q_184 ( flop_184 QN ) ( flop_185 SI ) ;
- q_185 ( flop_185 QN ) ( flop_186 SI ) ;
- q_186 ( flop_186 QN ) ( flop_187 SI ) ;
- q_187 ( flop_187 QN ) ( flop_188 SI ) ;
- q_188 ( flop_188 QN ) ( flop_189 SI ) ;
- q_189 ( flop_189 QN ) ( flop_190 SI ) ;
- q_190 ( flop_190 QN ) ( flop_191 SI ) ;
- q_191 ( flop_191 QN ) ( flop_192 SI ) ;
- q_192 ( flop_192 QN ) ( flop_193 SI ) ;
- q_193 ( flop_193 QN ) ( flop_194 SI ) ;
- q_194 ( flop_194 QN ) ( flop_195 SI ) ;
- q_195 ( flop_195 QN ) ( flop_196 SI ) ;
- q_196 ( flop_196 QN ) ( flop_197 SI ) ;
- q_197 ( flop_197 QN ) ( flop_198 SI ) ;
- q_198 ( flop_198 QN ) ( flop_199 SI ) ;
- q_199 ( flop_199 QN ) ( flop_200 SI ) ;
- q_200 ( flop_200 QN ) ( flop_201 SI ) ;
- q_201 ( flop_201 QN ) ( flop_202 SI ) ;
- q_202 ( flop_202 QN ) ( flop_203 SI ) ;
- q_203 ( flop_203 QN ) ( flop_204 SI ) ;
- q_204 ( flop_204 QN ) ( flop_205 SI ) ;
- q_205 ( flop_205 QN ) ( flop_206 SI ) ;
- q_206 ( flop_206 QN ) ( flop_207 SI ) ;
- q_207 ( flop_207 QN ) ( flop_208 SI ) ;
- q_208 ( flop_208 QN ) ( flop_209 SI ) ;
- q_209 ( flop_209 QN ) ( flop_210 SI ) ;
- q_210 ( flop_210 QN ) ( flop_211 SI ) ;
- q_211 ( flop_211 QN ) ( flop_212 SI ) ;
- q_212 ( flop_212 QN ) ( flop_213 SI ) ;
- q_213 ( flop_213 QN ) ( flop_214 SI ) ;
- q_214 ( flop_214 QN ) ( flop_215 SI ) ;
- q_215 ( flop_215 QN ) ( flop_216 SI ) ;
- q_216 ( flop_216 QN ) ( flop_217 SI ) ;
- q_217 ( flop_217 QN ) ( flop_218 SI ) ;
- q_218 ( flop_218 QN ) ( flop_219 SI ) ;
- q_219 ( flop_219 QN ) ( flop_220 SI ) ;
- q_220 ( flop_220 QN ) ( flop_221 SI ) ;
- q_221 ( flop_221 QN ) ( flop_222 SI ) ;
- q_222 ( flop_222 QN ) ( flop_223 SI ) ;
- q_223 ( flop_223 QN ) ( flop_224 SI ) ;
- q_224 ( flop_224 QN ) ( flop_225 SI ) ;
- q_225 ( flop_225 QN ) ( flop_226 SI ) ;
- q_226 ( flop_226 QN ) ( flop_227 SI ) ;
- q_227 ( flop_227 QN ) ( flop_228 SI ) ;
- q_228 ( flop_228 QN ) ( flop_229 SI ) ;
- q_229 ( flop_229 QN ) ( flop_230 SI ) ;
- q_230 ( flop_230 QN ) ( flop_231 SI ) ;
- q_231 ( flop_231 QN ) ( flop_232 SI ) ;
- q_232 ( flop_232 QN ) ( flop_233 SI ) ;
- q_233 ( flop_233 QN ) ( flop_234 SI ) ;
- q_234 ( flop_234 QN ) ( flop_235 SI ) ;
- q_235 ( flop_235 QN ) ( flop_236 SI ) ;
- q_236 ( flop_236 QN ) ( flop_237 SI ) ;
- q_237 ( flop_237 QN ) ( flop_238 SI ) ;
- q_238 ( flop_238 QN ) ( flop_239 SI ) ;
- q_239 ( flop_239 QN ) ( flop_240 SI ) ;
- q_240 ( flop_240 QN ) ( flop_241 SI ) ;
- q_241 ( flop_241 QN ) ( flop_242 SI ) ;
- q_242 ( flop_242 QN ) ( flop_243 SI ) ;
- q_243 ( flop_243 QN ) ( flop_244 SI ) ;
- q_244 ( flop_244 QN ) ( flop_245 SI ) ;
- q_245 ( flop_245 QN ) ( flop_246 SI ) ;
- q_246 ( flop_246 QN ) ( flop_247 SI ) ;
- q_247 ( flop_247 QN ) ( flop_248 SI ) ;
- q_248 ( flop_248 QN ) ( flop_249 SI ) ;
- q_249 ( flop_249 QN ) ( flop_250 SI ) ;
- q_250 ( flop_250 QN ) ( flop_251 SI ) ;
- q_251 ( flop_251 QN ) ( flop_252 SI ) ;
- q_252 ( flop_252 QN ) ( flop_253 SI ) ;
- q_253 ( flop_253 QN ) ( flop_254 SI ) ;
- q_254 ( flop_254 QN ) ( flop_255 SI ) ;
- q_255 ( flop_255 QN ) ( flop_256 SI ) ;
- q_256 ( flop_256 QN ) ( flop_257 SI ) ;
- q_257 ( flop_257 QN ) ( flop_258 SI ) ;
- q_258 ( flop_258 QN ) ( flop_259 SI ) ;
- q_259 ( flop_259 QN ) ( flop_260 SI ) ;
- q_260 ( flop_260 QN ) ( flop_261 SI ) ;
- q_261 ( flop_261 QN ) ( flop_262 SI ) ;
- q_262 ( flop_262 QN ) ( flop_263 SI ) ;
- q_263 ( flop_263 QN ) ( flop_264 SI ) ;
- q_264 ( flop_264 QN ) ( flop_265 SI ) ;
- q_265 ( flop_265 QN ) ( flop_266 SI ) ;
- q_266 ( flop_266 QN ) ( flop_267 SI ) ;
- q_267 ( flop_267 QN ) ( flop_268 SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( flop_268 QN ) ;
END NETS
END DESIGN
