VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bdof ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250000 115000 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 2430 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2052 2700 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2052 2970 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2052 3240 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2052 3510 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2052 3780 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2052 4050 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2052 4320 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2052 4590 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2052 4860 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2052 5130 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2052 5400 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2052 5670 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2052 5940 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2052 6210 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2052 6480 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2052 6750 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2052 7020 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2052 7290 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2052 7560 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2052 7830 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2052 8100 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2052 8370 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2052 8640 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2052 8910 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2052 9180 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2052 9450 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2052 9720 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2052 9990 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2052 10260 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2052 10530 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2052 10800 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2052 11070 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2052 11340 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2052 11610 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2052 11880 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2052 12150 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2052 12420 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2052 12690 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2052 12960 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2052 13230 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2052 13500 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2052 13770 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2052 14040 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2052 14310 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2052 14580 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2052 14850 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2052 15120 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2052 15390 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2052 15660 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2052 15930 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2052 16200 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2052 16470 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2052 16740 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2052 17010 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2052 17280 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2052 17550 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2052 17820 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2052 18090 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2052 18360 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2052 18630 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2052 18900 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2052 19170 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2052 19440 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2052 19710 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2052 19980 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2052 20250 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2052 20520 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2052 20790 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2052 21060 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2052 21330 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2052 21600 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2052 21870 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2052 22140 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2052 22410 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2052 22680 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2052 22950 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2052 23220 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2052 23490 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2052 23760 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2052 24030 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2052 24300 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2052 24570 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2052 24840 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2052 25110 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2052 25380 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2052 25650 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2052 25920 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2052 26190 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2052 26460 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2052 26730 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2052 27000 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2052 27270 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2052 27540 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2052 27810 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2052 28080 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2052 28350 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2052 28620 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2052 28890 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2052 29160 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2052 29430 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2052 29700 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2052 29970 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2052 30240 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2052 30510 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2052 30780 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2052 31050 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2052 31320 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2052 31590 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2052 31860 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2052 32130 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2052 32400 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 2052 32670 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 2052 32940 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 2052 33210 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 2052 33480 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 2052 33750 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 2052 34020 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 2052 34290 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 2052 34560 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 2052 34830 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 2052 35100 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 2052 35370 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 2052 35640 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 2052 35910 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 2052 36180 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 2052 36450 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 2052 36720 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 2052 36990 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 2052 37260 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 2052 37530 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 2052 37800 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 2052 38070 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 2052 38340 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 2052 38610 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 2052 38880 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 2052 39150 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 2052 39420 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 2052 39690 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 2052 39960 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 2052 40230 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 2052 40500 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 2052 40770 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 2052 41040 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 2052 41310 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 2052 41580 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 2052 41850 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 2052 42120 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 2052 42390 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 2052 42660 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 2052 42930 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 2052 43200 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 2052 43470 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 2052 43740 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 2052 44010 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 2052 44280 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 2052 44550 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 2052 44820 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 2052 45090 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 2052 45360 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 2052 45630 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 2052 45900 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 2052 46170 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 2052 46440 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 2052 46710 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 2052 46980 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 2052 47250 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 2052 47520 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 2052 47790 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 2052 48060 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 2052 48330 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 2052 48600 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 2052 48870 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 2052 49140 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 2052 49410 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 2052 49680 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 2052 49950 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 2052 50220 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 2052 50490 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 2052 50760 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 2052 51030 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 2052 51300 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 2052 51570 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 2052 51840 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 2052 52110 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 2052 52380 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 2052 52650 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 2052 52920 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 2052 53190 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 2052 53460 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 2052 53730 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 2052 54000 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 2052 54270 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 2052 54540 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 2052 54810 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 2052 55080 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 2052 55350 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 2052 55620 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 2052 55890 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 2052 56160 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 2052 56430 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 2052 56700 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 2052 56970 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 2052 57240 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 2052 57510 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 2052 57780 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 2052 58050 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 2052 58320 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 2052 58590 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 2052 58860 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 2052 59130 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 2052 59400 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 2052 59670 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 2052 59940 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 2052 60210 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 2052 60480 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 2052 60750 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 2052 61020 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 2052 61290 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 2052 61560 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 2052 61830 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 2052 62100 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 2052 62370 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 2052 62640 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 2052 62910 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 2052 63180 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 2052 63450 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 2052 63720 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 2052 63990 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 2052 64260 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 2052 64530 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 2052 64800 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 2052 65070 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 2052 65340 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 2052 65610 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 2052 65880 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 2052 66150 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 2052 66420 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 2052 66690 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 2052 66960 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 2052 67230 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 2052 67500 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 2052 67770 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 2052 68040 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 2052 68310 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 2052 68580 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 2052 68850 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 2052 69120 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 2052 69390 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 2052 69660 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 2052 69930 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 2052 70200 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 2052 70470 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 2052 70740 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 2052 71010 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 2052 71280 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 2052 71550 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 2052 71820 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 2052 72090 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 2052 72360 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 2052 72630 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 2052 72900 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 2052 73170 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 2052 73440 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 2052 73710 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 2052 73980 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 2052 74250 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 2052 74520 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 2052 74790 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 2052 75060 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 2052 75330 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 2052 75600 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 2052 75870 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 2052 76140 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 2052 76410 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 2052 76680 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 2052 76950 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 2052 77220 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 2052 77490 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 2052 77760 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 2052 78030 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 2052 78300 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 2052 78570 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 2052 78840 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 2052 79110 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 2052 79380 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 2052 79650 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 2052 79920 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 2052 80190 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 2052 80460 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 2052 80730 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 2052 81000 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 2052 81270 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 2052 81540 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 2052 81810 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 2052 82080 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 2052 82350 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 2052 82620 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 2052 82890 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 2052 83160 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 2052 83430 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 2052 83700 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 2052 83970 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 2052 84240 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 2052 84510 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 2052 84780 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 2052 85050 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 2052 85320 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 2052 85590 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 2052 85860 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 2052 86130 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 2052 86400 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 2052 86670 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 2052 86940 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 2052 87210 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 2052 87480 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 2052 87750 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 2052 88020 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 2052 88290 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 2052 88560 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 2052 88830 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 2052 89100 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 2052 89370 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 2052 89640 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 2052 89910 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_326 asap7sc7p5t 2052 90180 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 2052 90450 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t 2052 90720 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_329 asap7sc7p5t 2052 90990 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_330 asap7sc7p5t 2052 91260 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 2052 91530 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_332 asap7sc7p5t 2052 91800 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_333 asap7sc7p5t 2052 92070 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_334 asap7sc7p5t 2052 92340 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_335 asap7sc7p5t 2052 92610 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t 2052 92880 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_337 asap7sc7p5t 2052 93150 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_338 asap7sc7p5t 2052 93420 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_339 asap7sc7p5t 2052 93690 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_340 asap7sc7p5t 2052 93960 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_341 asap7sc7p5t 2052 94230 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_342 asap7sc7p5t 2052 94500 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_343 asap7sc7p5t 2052 94770 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_344 asap7sc7p5t 2052 95040 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_345 asap7sc7p5t 2052 95310 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_346 asap7sc7p5t 2052 95580 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_347 asap7sc7p5t 2052 95850 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_348 asap7sc7p5t 2052 96120 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_349 asap7sc7p5t 2052 96390 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_350 asap7sc7p5t 2052 96660 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_351 asap7sc7p5t 2052 96930 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_352 asap7sc7p5t 2052 97200 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 2052 97470 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_354 asap7sc7p5t 2052 97740 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_355 asap7sc7p5t 2052 98010 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_356 asap7sc7p5t 2052 98280 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_357 asap7sc7p5t 2052 98550 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_358 asap7sc7p5t 2052 98820 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_359 asap7sc7p5t 2052 99090 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 2052 99360 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_361 asap7sc7p5t 2052 99630 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_362 asap7sc7p5t 2052 99900 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_363 asap7sc7p5t 2052 100170 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_364 asap7sc7p5t 2052 100440 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_365 asap7sc7p5t 2052 100710 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_366 asap7sc7p5t 2052 100980 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_367 asap7sc7p5t 2052 101250 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_368 asap7sc7p5t 2052 101520 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 2052 101790 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_370 asap7sc7p5t 2052 102060 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_371 asap7sc7p5t 2052 102330 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_372 asap7sc7p5t 2052 102600 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_373 asap7sc7p5t 2052 102870 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_374 asap7sc7p5t 2052 103140 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_375 asap7sc7p5t 2052 103410 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_376 asap7sc7p5t 2052 103680 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_377 asap7sc7p5t 2052 103950 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_378 asap7sc7p5t 2052 104220 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_379 asap7sc7p5t 2052 104490 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_380 asap7sc7p5t 2052 104760 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_381 asap7sc7p5t 2052 105030 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_382 asap7sc7p5t 2052 105300 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_383 asap7sc7p5t 2052 105570 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_384 asap7sc7p5t 2052 105840 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_385 asap7sc7p5t 2052 106110 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_386 asap7sc7p5t 2052 106380 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_387 asap7sc7p5t 2052 106650 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_388 asap7sc7p5t 2052 106920 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_389 asap7sc7p5t 2052 107190 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_390 asap7sc7p5t 2052 107460 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_391 asap7sc7p5t 2052 107730 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_392 asap7sc7p5t 2052 108000 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_393 asap7sc7p5t 2052 108270 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_394 asap7sc7p5t 2052 108540 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_395 asap7sc7p5t 2052 108810 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_396 asap7sc7p5t 2052 109080 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_397 asap7sc7p5t 2052 109350 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_398 asap7sc7p5t 2052 109620 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_399 asap7sc7p5t 2052 109890 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_400 asap7sc7p5t 2052 110160 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_401 asap7sc7p5t 2052 110430 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_402 asap7sc7p5t 2052 110700 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_403 asap7sc7p5t 2052 110970 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_404 asap7sc7p5t 2052 111240 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_405 asap7sc7p5t 2052 111510 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_406 asap7sc7p5t 2052 111780 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_407 asap7sc7p5t 2052 112050 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_408 asap7sc7p5t 2052 112320 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_409 asap7sc7p5t 2052 112590 FS DO 4590 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
    - u_pred0_bank0.u_macro fakeregfile_64x64 + FIXED ( 10000 60000 ) N ;
    - u_pred0_bank1.u_macro fakeregfile_64x64 + FIXED ( 22000 60000 ) N ;
    - u_pred0_bank2.u_macro fakeregfile_64x64 + FIXED ( 34000 60000 ) N ;
    - u_pred0_bank3.u_macro fakeregfile_64x64 + FIXED ( 46000 60000 ) N ;
    - u_pred0_bank4.u_macro fakeregfile_64x64 + FIXED ( 58000 60000 ) N ;
    - u_ref0_bank0.u_macro fakeregfile_64x64 + FIXED ( 70000 60000 ) N ;
    - u_ref0_bank1.u_macro fakeregfile_64x64 + FIXED ( 82000 60000 ) N ;
    - u_ref0_bank2.u_macro fakeregfile_64x64 + FIXED ( 94000 60000 ) N ;
    - u_ref0_bank3.u_macro fakeregfile_64x64 + FIXED ( 106000 60000 ) N ;
    - u_ref1_bank0.u_macro fakeregfile_64x64 + FIXED ( 118000 60000 ) N ;
    - u_ref1_bank1.u_macro fakeregfile_64x64 + FIXED ( 130000 60000 ) N ;
    - u_ref1_bank2.u_macro fakeregfile_64x64 + FIXED ( 142000 60000 ) N ;
    - u_ref1_bank3.u_macro fakeregfile_64x64 + FIXED ( 154000 60000 ) N ;
    - u_pred1_bank0.u_macro fakeregfile_64x64 + FIXED ( 166000 60000 ) N ;
    - u_pred1_bank1.u_macro fakeregfile_64x64 + FIXED ( 178000 60000 ) N ;
    - u_pred1_bank2.u_macro fakeregfile_64x64 + FIXED ( 190000 60000 ) N ;
    - u_pred1_bank3.u_macro fakeregfile_64x64 + FIXED ( 202000 60000 ) N ;
    - u_pred1_bank4.u_macro fakeregfile_64x64 + FIXED ( 214000 60000 ) N ;
    - u_out_bank0.u_macro fakeregfile_64x64 + FIXED ( 20000 10000 ) N ;
    - u_out_bank1.u_macro fakeregfile_64x64 + FIXED ( 40000 10000 ) N ;
    - u_cmd.entry_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 5000 100000 ) N ;
END COMPONENTS
PINS 10 ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 250000 100000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 )
      + PLACED ( 125000 115000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 )
      + PLACED ( 125000 0 ) N ;
    - fetch_ref0_valid + NET fetch_ref0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 )
      + PLACED ( 200000 115000 ) N ;
    - fetch_ref1_valid + NET fetch_ref1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 )
      + PLACED ( 20000 115000 ) N ;
    - fetch_pred0_valid + NET fetch_pred0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 )
      + PLACED ( 80000 115000 ) N ;
    - fetch_pred1_valid + NET fetch_pred1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 )
      + PLACED ( 140000 115000 ) N ;
    - pt_in_data[0] + NET pt_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 0 100000 ) N ;
    - pt_out_data[0] + NET pt_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M9 ( -12 -12 ) ( 12 12 )
      + PLACED ( 250000 20000 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 )
      + PLACED ( 125000 0 ) N ;
END PINS
END DESIGN
