VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ofi_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60048 49680 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1072 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1072 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1072 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1072 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 1072 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 1072 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 1072 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 1072 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 1072 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 1072 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 1072 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 1072 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 1072 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 1072 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 1072 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 1072 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 11610 5400 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 11610 5670 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 11610 5940 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 11610 6210 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 11610 6480 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 11610 6750 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 11610 7020 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 11610 7290 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 11610 7560 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 11610 7830 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 11610 8100 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 11610 8370 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 11610 8640 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 11610 8910 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 11610 9180 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 11610 9450 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 11610 9720 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 11610 9990 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 11610 10260 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 11610 10530 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 11610 10800 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 11610 11070 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 11610 11340 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 11610 11610 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 11610 11880 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 11610 12150 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 11610 12420 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 11610 12690 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 11610 12960 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 11610 13230 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 11610 13500 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 11610 13770 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 11610 14040 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 11610 14310 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 11610 14580 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 11610 14850 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 11610 15120 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 11610 15390 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 11610 15660 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 11610 15930 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 11610 16200 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 11610 16470 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 11610 16740 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 11610 17010 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 11610 17280 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 11610 17550 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 11610 17820 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 11610 18090 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 11610 18360 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 11610 18630 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 11610 18900 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 11610 19170 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 11610 19440 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 11610 19710 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 11610 19980 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 11610 20250 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 11610 20520 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 11610 20790 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 11610 21060 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 11610 21330 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 11610 21600 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 11610 21870 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 11610 22140 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 11610 22410 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 11610 22680 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 11610 22950 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 11610 23220 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 11610 23490 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 11610 23760 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 11610 24030 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 11610 24300 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 11610 24570 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 11610 24840 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 11610 25110 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 11610 25380 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 11610 25650 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 11610 25920 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 11610 26190 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 11610 26460 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 11610 26730 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 11610 27000 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 11610 27270 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 11610 27540 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 11610 27810 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 11610 28080 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 11610 28350 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 11610 28620 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 11610 28890 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 11610 29160 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 11610 29430 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 11610 29700 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 11610 29970 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 11610 30240 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 11610 30510 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 11610 30780 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 11610 31050 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 11610 31320 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 11610 31590 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 11610 31860 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 11610 32130 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 11610 32400 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 11610 32670 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 11610 32940 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 11610 33210 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 11610 33480 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 11610 33750 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 11610 34020 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 11610 34290 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 11610 34560 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 11610 34830 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 11610 35100 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 11610 35370 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 11610 35640 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 11610 35910 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 11610 36180 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 11610 36450 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 11610 36720 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 11610 36990 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 11610 37260 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 11610 37530 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 11610 37800 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 11610 38070 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 11610 38340 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 11610 38610 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 11610 38880 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 11610 39150 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 11610 39420 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 11610 39690 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 11610 39960 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 11610 40230 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 11610 40500 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 11610 40770 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 11610 41040 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 11610 41310 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 11610 41580 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 11610 41850 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 11610 42120 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 11610 42390 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 11610 42660 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 11610 42930 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 11610 43200 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 11610 43470 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 11610 43740 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 11610 44010 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 11610 44280 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 11610 44550 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 11610 44820 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 11610 45090 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 11610 45360 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 11610 45630 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 11610 45900 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 11610 46170 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 11610 46440 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 11610 46710 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 11610 46980 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 11610 47250 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 11610 47520 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 11610 47790 FS DO 671 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 11610 48060 N DO 671 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 11610 48330 FS DO 671 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- u_edge fakeram7_256x32 + FIXED ( 1080 6480 ) S ;
- u_seed fakeram7_256x34 + FIXED ( 50058 6480 ) N ;
- tie_scan_out_0 TIELOx1_ASAP7_75t_R + PLACED ( 13068 1080 ) N ;
- tie_scan_out_1 TIELOx1_ASAP7_75t_R + PLACED ( 15066 1080 ) N ;
- tie_scan_out_2 TIELOx1_ASAP7_75t_R + PLACED ( 17064 1080 ) N ;
- tie_scan_out_3 TIELOx1_ASAP7_75t_R + PLACED ( 19062 1080 ) N ;
- tie_scan_out_4 TIELOx1_ASAP7_75t_R + PLACED ( 21060 1080 ) N ;
- tie_scan_out_5 TIELOx1_ASAP7_75t_R + PLACED ( 23058 1080 ) N ;
- tie_scan_out_6 TIELOx1_ASAP7_75t_R + PLACED ( 25056 1080 ) N ;
- tie_scan_out_7 TIELOx1_ASAP7_75t_R + PLACED ( 27054 1080 ) N ;
END COMPONENTS
PINS 27 ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 20040 49430 ) N ;
- dl_valid + NET dl_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 20808 49430 ) N ;
- dl_last + NET dl_last + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 21576 49430 ) N ;
- dl_credit + NET dl_credit + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 22344 49430 ) N ;
- cl_valid + NET cl_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 23112 49430 ) N ;
- cl_last + NET cl_last + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 23880 49430 ) N ;
- cl_ready + NET cl_ready + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 24648 49430 ) N ;
- st_zero_node + NET st_zero_node + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 25416 49430 ) N ;
- st_fallback_node + NET st_fallback_node + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 26184 49430 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 26952 49430 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 27720 49430 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 28488 49430 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 29256 49430 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 30024 49430 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 30792 49430 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 31560 49430 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 32328 49430 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 33096 49430 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 33864 49430 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 34632 49430 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 35400 49430 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 36168 49430 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 36936 49430 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 37704 49430 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 38472 49430 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 39240 49430 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 40008 49430 ) N ;
END PINS
NETS 8 ;
- scan_out[0] ( PIN scan_out[0] ) ( tie_scan_out_0 L ) + USE SIGNAL ;
- scan_out[1] ( PIN scan_out[1] ) ( tie_scan_out_1 L ) + USE SIGNAL ;
- scan_out[2] ( PIN scan_out[2] ) ( tie_scan_out_2 L ) + USE SIGNAL ;
- scan_out[3] ( PIN scan_out[3] ) ( tie_scan_out_3 L ) + USE SIGNAL ;
- scan_out[4] ( PIN scan_out[4] ) ( tie_scan_out_4 L ) + USE SIGNAL ;
- scan_out[5] ( PIN scan_out[5] ) ( tie_scan_out_5 L ) + USE SIGNAL ;
- scan_out[6] ( PIN scan_out[6] ) ( tie_scan_out_6 L ) + USE SIGNAL ;
- scan_out[7] ( PIN scan_out[7] ) ( tie_scan_out_7 L ) + USE SIGNAL ;
END NETS
END DESIGN
