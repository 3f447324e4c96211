# ============================================================================
# utilization_over.def   Inverters over the planned utilization
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 60 BY 1 STEP 54 0 ;
COMPONENTS 150 ;
    - inv_0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - inv_1 INVx1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
    - inv_2 INVx1_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - inv_3 INVx1_ASAP7_75t_R + PLACED ( 648 0 ) N ;
    - inv_4 INVx1_ASAP7_75t_R + PLACED ( 864 0 ) N ;
    - inv_5 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - inv_6 INVx1_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
    - inv_7 INVx1_ASAP7_75t_R + PLACED ( 1512 0 ) N ;
    - inv_8 INVx1_ASAP7_75t_R + PLACED ( 1728 0 ) N ;
    - inv_9 INVx1_ASAP7_75t_R + PLACED ( 1944 0 ) N ;
    - inv_10 INVx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - inv_11 INVx1_ASAP7_75t_R + PLACED ( 2376 0 ) N ;
    - inv_12 INVx1_ASAP7_75t_R + PLACED ( 2592 0 ) N ;
    - inv_13 INVx1_ASAP7_75t_R + PLACED ( 2808 0 ) N ;
    - inv_14 INVx1_ASAP7_75t_R + PLACED ( 3024 0 ) N ;
    - inv_15 INVx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - inv_16 INVx1_ASAP7_75t_R + PLACED ( 216 270 ) N ;
    - inv_17 INVx1_ASAP7_75t_R + PLACED ( 432 270 ) N ;
    - inv_18 INVx1_ASAP7_75t_R + PLACED ( 648 270 ) N ;
    - inv_19 INVx1_ASAP7_75t_R + PLACED ( 864 270 ) N ;
    - inv_20 INVx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - inv_21 INVx1_ASAP7_75t_R + PLACED ( 1296 270 ) N ;
    - inv_22 INVx1_ASAP7_75t_R + PLACED ( 1512 270 ) N ;
    - inv_23 INVx1_ASAP7_75t_R + PLACED ( 1728 270 ) N ;
    - inv_24 INVx1_ASAP7_75t_R + PLACED ( 1944 270 ) N ;
    - inv_25 INVx1_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - inv_26 INVx1_ASAP7_75t_R + PLACED ( 2376 270 ) N ;
    - inv_27 INVx1_ASAP7_75t_R + PLACED ( 2592 270 ) N ;
    - inv_28 INVx1_ASAP7_75t_R + PLACED ( 2808 270 ) N ;
    - inv_29 INVx1_ASAP7_75t_R + PLACED ( 3024 270 ) N ;
    - inv_30 INVx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - inv_31 INVx1_ASAP7_75t_R + PLACED ( 216 540 ) N ;
    - inv_32 INVx1_ASAP7_75t_R + PLACED ( 432 540 ) N ;
    - inv_33 INVx1_ASAP7_75t_R + PLACED ( 648 540 ) N ;
    - inv_34 INVx1_ASAP7_75t_R + PLACED ( 864 540 ) N ;
    - inv_35 INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - inv_36 INVx1_ASAP7_75t_R + PLACED ( 1296 540 ) N ;
    - inv_37 INVx1_ASAP7_75t_R + PLACED ( 1512 540 ) N ;
    - inv_38 INVx1_ASAP7_75t_R + PLACED ( 1728 540 ) N ;
    - inv_39 INVx1_ASAP7_75t_R + PLACED ( 1944 540 ) N ;
    - inv_40 INVx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - inv_41 INVx1_ASAP7_75t_R + PLACED ( 2376 540 ) N ;
    - inv_42 INVx1_ASAP7_75t_R + PLACED ( 2592 540 ) N ;
    - inv_43 INVx1_ASAP7_75t_R + PLACED ( 2808 540 ) N ;
    - inv_44 INVx1_ASAP7_75t_R + PLACED ( 3024 540 ) N ;
    - inv_45 INVx1_ASAP7_75t_R + PLACED ( 0 810 ) N ;
    - inv_46 INVx1_ASAP7_75t_R + PLACED ( 216 810 ) N ;
    - inv_47 INVx1_ASAP7_75t_R + PLACED ( 432 810 ) N ;
    - inv_48 INVx1_ASAP7_75t_R + PLACED ( 648 810 ) N ;
    - inv_49 INVx1_ASAP7_75t_R + PLACED ( 864 810 ) N ;
    - inv_50 INVx1_ASAP7_75t_R + PLACED ( 1080 810 ) N ;
    - inv_51 INVx1_ASAP7_75t_R + PLACED ( 1296 810 ) N ;
    - inv_52 INVx1_ASAP7_75t_R + PLACED ( 1512 810 ) N ;
    - inv_53 INVx1_ASAP7_75t_R + PLACED ( 1728 810 ) N ;
    - inv_54 INVx1_ASAP7_75t_R + PLACED ( 1944 810 ) N ;
    - inv_55 INVx1_ASAP7_75t_R + PLACED ( 2160 810 ) N ;
    - inv_56 INVx1_ASAP7_75t_R + PLACED ( 2376 810 ) N ;
    - inv_57 INVx1_ASAP7_75t_R + PLACED ( 2592 810 ) N ;
    - inv_58 INVx1_ASAP7_75t_R + PLACED ( 2808 810 ) N ;
    - inv_59 INVx1_ASAP7_75t_R + PLACED ( 3024 810 ) N ;
    - inv_60 INVx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - inv_61 INVx1_ASAP7_75t_R + PLACED ( 216 1080 ) N ;
    - inv_62 INVx1_ASAP7_75t_R + PLACED ( 432 1080 ) N ;
    - inv_63 INVx1_ASAP7_75t_R + PLACED ( 648 1080 ) N ;
    - inv_64 INVx1_ASAP7_75t_R + PLACED ( 864 1080 ) N ;
    - inv_65 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - inv_66 INVx1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - inv_67 INVx1_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - inv_68 INVx1_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
    - inv_69 INVx1_ASAP7_75t_R + PLACED ( 1944 1080 ) N ;
    - inv_70 INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - inv_71 INVx1_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
    - inv_72 INVx1_ASAP7_75t_R + PLACED ( 2592 1080 ) N ;
    - inv_73 INVx1_ASAP7_75t_R + PLACED ( 2808 1080 ) N ;
    - inv_74 INVx1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - inv_75 INVx1_ASAP7_75t_R + PLACED ( 0 1350 ) N ;
    - inv_76 INVx1_ASAP7_75t_R + PLACED ( 216 1350 ) N ;
    - inv_77 INVx1_ASAP7_75t_R + PLACED ( 432 1350 ) N ;
    - inv_78 INVx1_ASAP7_75t_R + PLACED ( 648 1350 ) N ;
    - inv_79 INVx1_ASAP7_75t_R + PLACED ( 864 1350 ) N ;
    - inv_80 INVx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - inv_81 INVx1_ASAP7_75t_R + PLACED ( 1296 1350 ) N ;
    - inv_82 INVx1_ASAP7_75t_R + PLACED ( 1512 1350 ) N ;
    - inv_83 INVx1_ASAP7_75t_R + PLACED ( 1728 1350 ) N ;
    - inv_84 INVx1_ASAP7_75t_R + PLACED ( 1944 1350 ) N ;
    - inv_85 INVx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - inv_86 INVx1_ASAP7_75t_R + PLACED ( 2376 1350 ) N ;
    - inv_87 INVx1_ASAP7_75t_R + PLACED ( 2592 1350 ) N ;
    - inv_88 INVx1_ASAP7_75t_R + PLACED ( 2808 1350 ) N ;
    - inv_89 INVx1_ASAP7_75t_R + PLACED ( 3024 1350 ) N ;
    - inv_90 INVx1_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
    - inv_91 INVx1_ASAP7_75t_R + PLACED ( 216 1620 ) N ;
    - inv_92 INVx1_ASAP7_75t_R + PLACED ( 432 1620 ) N ;
    - inv_93 INVx1_ASAP7_75t_R + PLACED ( 648 1620 ) N ;
    - inv_94 INVx1_ASAP7_75t_R + PLACED ( 864 1620 ) N ;
    - inv_95 INVx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - inv_96 INVx1_ASAP7_75t_R + PLACED ( 1296 1620 ) N ;
    - inv_97 INVx1_ASAP7_75t_R + PLACED ( 1512 1620 ) N ;
    - inv_98 INVx1_ASAP7_75t_R + PLACED ( 1728 1620 ) N ;
    - inv_99 INVx1_ASAP7_75t_R + PLACED ( 1944 1620 ) N ;
    - inv_100 INVx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - inv_101 INVx1_ASAP7_75t_R + PLACED ( 2376 1620 ) N ;
    - inv_102 INVx1_ASAP7_75t_R + PLACED ( 2592 1620 ) N ;
    - inv_103 INVx1_ASAP7_75t_R + PLACED ( 2808 1620 ) N ;
    - inv_104 INVx1_ASAP7_75t_R + PLACED ( 3024 1620 ) N ;
    - inv_105 INVx1_ASAP7_75t_R + PLACED ( 0 1890 ) N ;
    - inv_106 INVx1_ASAP7_75t_R + PLACED ( 216 1890 ) N ;
    - inv_107 INVx1_ASAP7_75t_R + PLACED ( 432 1890 ) N ;
    - inv_108 INVx1_ASAP7_75t_R + PLACED ( 648 1890 ) N ;
    - inv_109 INVx1_ASAP7_75t_R + PLACED ( 864 1890 ) N ;
    - inv_110 INVx1_ASAP7_75t_R + PLACED ( 1080 1890 ) N ;
    - inv_111 INVx1_ASAP7_75t_R + PLACED ( 1296 1890 ) N ;
    - inv_112 INVx1_ASAP7_75t_R + PLACED ( 1512 1890 ) N ;
    - inv_113 INVx1_ASAP7_75t_R + PLACED ( 1728 1890 ) N ;
    - inv_114 INVx1_ASAP7_75t_R + PLACED ( 1944 1890 ) N ;
    - inv_115 INVx1_ASAP7_75t_R + PLACED ( 2160 1890 ) N ;
    - inv_116 INVx1_ASAP7_75t_R + PLACED ( 2376 1890 ) N ;
    - inv_117 INVx1_ASAP7_75t_R + PLACED ( 2592 1890 ) N ;
    - inv_118 INVx1_ASAP7_75t_R + PLACED ( 2808 1890 ) N ;
    - inv_119 INVx1_ASAP7_75t_R + PLACED ( 3024 1890 ) N ;
    - inv_120 INVx1_ASAP7_75t_R + PLACED ( 0 2160 ) N ;
    - inv_121 INVx1_ASAP7_75t_R + PLACED ( 216 2160 ) N ;
    - inv_122 INVx1_ASAP7_75t_R + PLACED ( 432 2160 ) N ;
    - inv_123 INVx1_ASAP7_75t_R + PLACED ( 648 2160 ) N ;
    - inv_124 INVx1_ASAP7_75t_R + PLACED ( 864 2160 ) N ;
    - inv_125 INVx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - inv_126 INVx1_ASAP7_75t_R + PLACED ( 1296 2160 ) N ;
    - inv_127 INVx1_ASAP7_75t_R + PLACED ( 1512 2160 ) N ;
    - inv_128 INVx1_ASAP7_75t_R + PLACED ( 1728 2160 ) N ;
    - inv_129 INVx1_ASAP7_75t_R + PLACED ( 1944 2160 ) N ;
    - inv_130 INVx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - inv_131 INVx1_ASAP7_75t_R + PLACED ( 2376 2160 ) N ;
    - inv_132 INVx1_ASAP7_75t_R + PLACED ( 2592 2160 ) N ;
    - inv_133 INVx1_ASAP7_75t_R + PLACED ( 2808 2160 ) N ;
    - inv_134 INVx1_ASAP7_75t_R + PLACED ( 3024 2160 ) N ;
    - inv_135 INVx1_ASAP7_75t_R + PLACED ( 0 2430 ) N ;
    - inv_136 INVx1_ASAP7_75t_R + PLACED ( 216 2430 ) N ;
    - inv_137 INVx1_ASAP7_75t_R + PLACED ( 432 2430 ) N ;
    - inv_138 INVx1_ASAP7_75t_R + PLACED ( 648 2430 ) N ;
    - inv_139 INVx1_ASAP7_75t_R + PLACED ( 864 2430 ) N ;
    - inv_140 INVx1_ASAP7_75t_R + PLACED ( 1080 2430 ) N ;
    - inv_141 INVx1_ASAP7_75t_R + PLACED ( 1296 2430 ) N ;
    - inv_142 INVx1_ASAP7_75t_R + PLACED ( 1512 2430 ) N ;
    - inv_143 INVx1_ASAP7_75t_R + PLACED ( 1728 2430 ) N ;
    - inv_144 INVx1_ASAP7_75t_R + PLACED ( 1944 2430 ) N ;
    - inv_145 INVx1_ASAP7_75t_R + PLACED ( 2160 2430 ) N ;
    - inv_146 INVx1_ASAP7_75t_R + PLACED ( 2376 2430 ) N ;
    - inv_147 INVx1_ASAP7_75t_R + PLACED ( 2592 2430 ) N ;
    - inv_148 INVx1_ASAP7_75t_R + PLACED ( 2808 2430 ) N ;
    - inv_149 INVx1_ASAP7_75t_R + PLACED ( 3024 2430 ) N ;
END COMPONENTS
END DESIGN
