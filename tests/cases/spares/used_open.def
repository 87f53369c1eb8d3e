# As used.def, but _42833_/A left on _13967_, so spare_00_inv_0/Y drives no load
# Made from good.def and used.edits by tests/cases/spares/apply_edits.py --leave _42833_/A
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kvs_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 466020 106920 ) ;
COMPONENTS 68 ;
    - _42832_ AND4x1_ASAP7_75t_R + PLACED ( 263034 90720 ) N ;
    - _42833_ INVx1_ASAP7_75t_R + PLACED ( 263682 90450 ) FS ;
    - _58628_ AO32x1_ASAP7_75t_R + PLACED ( 46926 21060 ) N ;
    - _58667_ AO33x2_ASAP7_75t_R + PLACED ( 45954 27270 ) FS ;
    - _58676_ AO33x2_ASAP7_75t_R + PLACED ( 46872 22140 ) N ;
    - _58688_ AO33x2_ASAP7_75t_R + PLACED ( 46710 20790 ) FS ;
    - _58698_ AO33x2_ASAP7_75t_R + PLACED ( 46872 26730 ) FS ;
    - _58708_ AO32x1_ASAP7_75t_R + PLACED ( 44226 29970 ) FS ;
    - _58720_ AO32x1_ASAP7_75t_R + PLACED ( 47142 21600 ) N ;
    - _58732_ AO32x1_ASAP7_75t_R + PLACED ( 47250 21330 ) FS ;
    - _62907_ INVx1_ASAP7_75t_R + PLACED ( 217134 87210 ) FS ;
    - _62911_ INVx1_ASAP7_75t_R + PLACED ( 217026 86130 ) FS ;
    - _62914_ INVx1_ASAP7_75t_R + PLACED ( 217242 85050 ) FS ;
    - _62918_ INVx1_ASAP7_75t_R + PLACED ( 216378 81270 ) FS ;
    - spare_00_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 15012 16470 ) FS ;
    - spare_00_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 15282 16200 ) N ;
    - spare_00_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 15552 16200 ) N ;
    - spare_00_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 15336 16740 ) N ;
    - spare_00_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 14688 17010 ) FS ;
    - spare_00_inv_0 INVx2_ASAP7_75t_R + PLACED ( 14850 16200 ) N ;
    - spare_00_inv_1 INVx2_ASAP7_75t_R + PLACED ( 15066 16200 ) N ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 15822 16200 ) N ;
    - spare_00_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 16146 16200 ) N ;
    - spare_00_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 16470 16200 ) N ;
    - spare_00_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 14688 16470 ) FS ;
    - spare_00_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 15552 16470 ) FS ;
    - spare_00_tie TIELOx1_ASAP7_75t_R + PLACED ( 14688 16200 ) N ;
    - spare_00_xor2_0 XOR2x1_ASAP7_75t_R + PLACED ( 16092 16470 ) FS ;
    - spare_00_xor2_1 XOR2x1_ASAP7_75t_R + PLACED ( 14688 16740 ) N ;
    - spare_01_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 15012 45360 ) N ;
    - spare_01_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 15282 45090 ) FS ;
    - spare_01_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 15552 45090 ) FS ;
    - spare_01_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 15336 45630 ) FS ;
    - spare_01_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 14688 45900 ) N ;
    - spare_01_inv_0 INVx2_ASAP7_75t_R + PLACED ( 14850 45090 ) FS ;
    - spare_01_inv_1 INVx2_ASAP7_75t_R + PLACED ( 15066 45090 ) FS ;
    - spare_01_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 15822 45090 ) FS ;
    - spare_01_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 16146 45090 ) FS ;
    - spare_01_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 16470 45090 ) FS ;
    - spare_01_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 14688 45360 ) N ;
    - spare_01_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 15552 45360 ) N ;
    - spare_01_tie TIELOx1_ASAP7_75t_R + PLACED ( 14688 45090 ) FS ;
    - spare_01_xor2_0 XOR2x1_ASAP7_75t_R + PLACED ( 16092 45360 ) N ;
    - spare_01_xor2_1 XOR2x1_ASAP7_75t_R + PLACED ( 14688 45630 ) FS ;
    - u_core.u_counters.u_id_0.u_high TIEHIx1_ASAP7_75t_R + PLACED ( 46062 27000 ) N ;
    - u_core.u_counters.u_id_0.u_low TIELOx1_ASAP7_75t_R + PLACED ( 46224 27000 ) N ;
    - u_core.u_counters.u_id_1.u_high TIEHIx1_ASAP7_75t_R + PLACED ( 47358 22410 ) FS ;
    - u_core.u_counters.u_id_1.u_low TIELOx1_ASAP7_75t_R + PLACED ( 47196 22410 ) FS ;
    - u_core.u_counters.u_id_2.u_high TIEHIx1_ASAP7_75t_R + PLACED ( 47250 20790 ) FS ;
    - u_core.u_counters.u_id_2.u_low TIELOx1_ASAP7_75t_R + PLACED ( 46548 20790 ) FS ;
    - u_core.u_counters.u_id_3.u_high TIEHIx1_ASAP7_75t_R + PLACED ( 47196 27000 ) N ;
    - u_core.u_counters.u_id_3.u_low TIELOx1_ASAP7_75t_R + PLACED ( 46980 27000 ) N ;
    - u_core.u_counters.u_id_4.u_high TIEHIx1_ASAP7_75t_R + PLACED ( 44982 29970 ) FS ;
    - u_core.u_counters.u_id_4.u_low TIELOx1_ASAP7_75t_R + PLACED ( 44820 29970 ) FS ;
    - u_core.u_counters.u_id_5.u_high TIEHIx1_ASAP7_75t_R + PLACED ( 47358 21870 ) FS ;
    - u_core.u_counters.u_id_5.u_low TIELOx1_ASAP7_75t_R + PLACED ( 47196 21870 ) FS ;
    - u_core.u_counters.u_id_6.u_high TIEHIx1_ASAP7_75t_R + PLACED ( 47088 21330 ) FS ;
    - u_core.u_counters.u_id_6.u_low TIELOx1_ASAP7_75t_R + PLACED ( 46764 21330 ) FS ;
    - u_core.u_counters.u_id_7.u_high TIEHIx1_ASAP7_75t_R + PLACED ( 46926 21330 ) FS ;
    - u_core.u_counters.u_id_7.u_low TIELOx1_ASAP7_75t_R + PLACED ( 46764 21060 ) N ;
    - u_tap.u_version_0.u_high TIEHIx1_ASAP7_75t_R + PLACED ( 217134 86940 ) N ;
    - u_tap.u_version_0.u_low TIELOx1_ASAP7_75t_R + PLACED ( 217296 86940 ) N ;
    - u_tap.u_version_1.u_high TIEHIx1_ASAP7_75t_R + PLACED ( 217350 86130 ) FS ;
    - u_tap.u_version_1.u_low TIELOx1_ASAP7_75t_R + PLACED ( 217188 86130 ) FS ;
    - u_tap.u_version_2.u_high TIEHIx1_ASAP7_75t_R + PLACED ( 217566 85050 ) FS ;
    - u_tap.u_version_2.u_low TIELOx1_ASAP7_75t_R + PLACED ( 217404 85050 ) FS ;
    - u_tap.u_version_3.u_high TIEHIx1_ASAP7_75t_R + PLACED ( 216594 81000 ) N ;
    - u_tap.u_version_3.u_low TIELOx1_ASAP7_75t_R + PLACED ( 216216 81270 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 30 ;
    - clk ( PIN clk ) ( spare_00_flop_0 CLK ) ( spare_00_flop_1 CLK ) ( spare_01_flop_0 CLK ) ( spare_01_flop_1 CLK ) + USE SIGNAL ;
    - spare_00_low ( spare_00_tie L ) ( spare_00_inv_1 A ) ( spare_00_buf_0 A ) ( spare_00_buf_1 A ) ( spare_00_nand2_1 A ) ( spare_00_nand2_1 B )
      ( spare_00_nor2_0 A ) ( spare_00_nor2_0 B ) ( spare_00_nor2_1 A ) ( spare_00_nor2_1 B ) ( spare_00_aoi22_0 A1 ) ( spare_00_aoi22_0 A2 )
      ( spare_00_aoi22_0 B1 ) ( spare_00_aoi22_0 B2 ) ( spare_00_oai22_0 A1 ) ( spare_00_oai22_0 A2 ) ( spare_00_oai22_0 B1 ) ( spare_00_oai22_0 B2 )
      ( spare_00_xor2_0 A ) ( spare_00_xor2_0 B ) ( spare_00_xor2_1 A ) ( spare_00_xor2_1 B ) ( spare_00_flop_0 D ) ( spare_00_flop_1 D ) + USE SIGNAL ;
    - spare_01_low ( spare_01_tie L ) ( spare_01_inv_0 A ) ( spare_01_inv_1 A ) ( spare_01_buf_0 A ) ( spare_01_buf_1 A ) ( spare_01_nand2_0 A )
      ( spare_01_nand2_0 B ) ( spare_01_nand2_1 A ) ( spare_01_nand2_1 B ) ( spare_01_nor2_0 A ) ( spare_01_nor2_0 B ) ( spare_01_nor2_1 A )
      ( spare_01_nor2_1 B ) ( spare_01_aoi22_0 A1 ) ( spare_01_aoi22_0 A2 ) ( spare_01_aoi22_0 B1 ) ( spare_01_aoi22_0 B2 ) ( spare_01_oai22_0 A1 )
      ( spare_01_oai22_0 A2 ) ( spare_01_oai22_0 B1 ) ( spare_01_oai22_0 B2 ) ( spare_01_xor2_0 A ) ( spare_01_xor2_0 B ) ( spare_01_xor2_1 A )
      ( spare_01_xor2_1 B ) ( spare_01_flop_0 D ) ( spare_01_flop_1 D ) + USE SIGNAL ;
    - u_core.u_counters.u_id_0.high ( u_core.u_counters.u_id_0.u_high H ) + USE SIGNAL ;
    - u_core.u_counters.u_id_0.low ( u_core.u_counters.u_id_0.u_low L ) ( _58667_ A2 ) + USE SIGNAL ;
    - u_core.u_counters.u_id_1.high ( u_core.u_counters.u_id_1.u_high H ) ( _58676_ B3 ) + USE SIGNAL ;
    - u_core.u_counters.u_id_1.low ( u_core.u_counters.u_id_1.u_low L ) + USE SIGNAL ;
    - u_core.u_counters.u_id_2.high ( u_core.u_counters.u_id_2.u_high H ) + USE SIGNAL ;
    - u_core.u_counters.u_id_2.low ( u_core.u_counters.u_id_2.u_low L ) ( _58688_ A2 ) + USE SIGNAL ;
    - u_core.u_counters.u_id_3.high ( u_core.u_counters.u_id_3.u_high H ) + USE SIGNAL ;
    - u_core.u_counters.u_id_3.low ( u_core.u_counters.u_id_3.u_low L ) ( _58698_ A2 ) + USE SIGNAL ;
    - u_core.u_counters.u_id_4.high ( u_core.u_counters.u_id_4.u_high H ) + USE SIGNAL ;
    - u_core.u_counters.u_id_4.low ( u_core.u_counters.u_id_4.u_low L ) ( _58708_ B2 ) + USE SIGNAL ;
    - u_core.u_counters.u_id_5.high ( u_core.u_counters.u_id_5.u_high H ) + USE SIGNAL ;
    - u_core.u_counters.u_id_5.low ( u_core.u_counters.u_id_5.u_low L ) ( _58720_ A3 ) + USE SIGNAL ;
    - u_core.u_counters.u_id_6.high ( u_core.u_counters.u_id_6.u_high H ) + USE SIGNAL ;
    - u_core.u_counters.u_id_6.low ( u_core.u_counters.u_id_6.u_low L ) ( _58732_ A3 ) + USE SIGNAL ;
    - u_core.u_counters.u_id_7.high ( u_core.u_counters.u_id_7.u_high H ) + USE SIGNAL ;
    - u_core.u_counters.u_id_7.low ( u_core.u_counters.u_id_7.u_low L ) ( _58628_ A3 ) + USE SIGNAL ;
    - u_tap.u_version_0.high ( u_tap.u_version_0.u_high H ) + USE SIGNAL ;
    - u_tap.u_version_0.low ( u_tap.u_version_0.u_low L ) ( _62907_ A ) + USE SIGNAL ;
    - u_tap.u_version_1.high ( u_tap.u_version_1.u_high H ) ( _62911_ A ) + USE SIGNAL ;
    - u_tap.u_version_1.low ( u_tap.u_version_1.u_low L ) + USE SIGNAL ;
    - u_tap.u_version_2.high ( u_tap.u_version_2.u_high H ) + USE SIGNAL ;
    - u_tap.u_version_2.low ( u_tap.u_version_2.u_low L ) ( _62914_ A ) + USE SIGNAL ;
    - u_tap.u_version_3.high ( u_tap.u_version_3.u_high H ) + USE SIGNAL ;
    - u_tap.u_version_3.low ( u_tap.u_version_3.u_low L ) ( _62918_ A ) + USE SIGNAL ;
    - _13967_ ( _42833_ A ) ( _42832_ Y ) ( spare_00_nand2_0 A ) ( spare_00_nand2_0 B ) + USE SIGNAL ;
    - eco_inverted ( spare_00_nand2_0 Y ) ( spare_00_inv_0 A ) + USE SIGNAL ;
    - eco_restored ( spare_00_inv_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
