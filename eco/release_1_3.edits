# Release 1.3: metal-only edit of release 1.2's routed database
#
# Each line connects a cell pin to a signal: a net of the edit (eco_*), or the net on a cell's output pin,
# written CELL/PIN. 'revision PAIR VALUE' moves every load of a revision pair to its high (1) or low (0) tie.
# eco/release_1_3.tcl applies the lines to the routed database, and eco/edit_netlist.py to the start's
# synthesis. The spares named here are those that the release takes into the logic; the rest stay tied.

# Revision 2: IDCODE version 1 -> 2 (bits 31:28) and ID revision 0x01 -> 0x02 (bits 7:0)
revision u_tap.u_version_0 0
revision u_tap.u_version_1 1
revision u_core.u_counters.u_id_0 0
revision u_core.u_counters.u_id_1 1

# A macro failed: its collar's record has the macro selected, pass low and a nonzero first March element.
# From the record flops' QN outputs: AOI22 = selected & (element[0] | element[1]), NOR2 = selected &
# element[2], OAI22 = not failed. Each collar takes the island nearest to its record flops.
# u_key_mem_0, island 17
spare_17_aoi22_0 A1 u_key_mem_0.u_collar.first_element[0]$_DFFE_PP_/QN
spare_17_aoi22_0 A2 u_key_mem_0.u_collar.first_element[1]$_DFFE_PP_/QN
spare_17_aoi22_0 B1 u_key_mem_0.u_collar.selected$_DFFE_PP_/QN
spare_17_aoi22_0 B2 u_key_mem_0.u_collar.selected$_DFFE_PP_/QN
spare_17_aoi22_0 Y eco_key_0_low_elements
spare_17_nor2_0 A u_key_mem_0.u_collar.first_element[2]$_DFFE_PP_/QN
spare_17_nor2_0 B u_key_mem_0.u_collar.selected$_DFFE_PP_/QN
spare_17_nor2_0 Y eco_key_0_high_element
spare_17_oai22_0 A1 eco_key_0_low_elements
spare_17_oai22_0 A2 eco_key_0_high_element
spare_17_oai22_0 B1 u_key_mem_0.u_collar.pass$_DFFE_PP_/QN
spare_17_oai22_0 B2 u_key_mem_0.u_collar.pass$_DFFE_PP_/QN
spare_17_oai22_0 Y eco_key_0_not_failed
# u_key_mem_1, island 46
spare_46_aoi22_0 A1 u_key_mem_1.u_collar.first_element[0]$_DFFE_PP_/QN
spare_46_aoi22_0 A2 u_key_mem_1.u_collar.first_element[1]$_DFFE_PP_/QN
spare_46_aoi22_0 B1 u_key_mem_1.u_collar.selected$_DFFE_PP_/QN
spare_46_aoi22_0 B2 u_key_mem_1.u_collar.selected$_DFFE_PP_/QN
spare_46_aoi22_0 Y eco_key_1_low_elements
spare_46_nor2_0 A u_key_mem_1.u_collar.first_element[2]$_DFFE_PP_/QN
spare_46_nor2_0 B u_key_mem_1.u_collar.selected$_DFFE_PP_/QN
spare_46_nor2_0 Y eco_key_1_high_element
spare_46_oai22_0 A1 eco_key_1_low_elements
spare_46_oai22_0 A2 eco_key_1_high_element
spare_46_oai22_0 B1 u_key_mem_1.u_collar.pass$_DFFE_PP_/QN
spare_46_oai22_0 B2 u_key_mem_1.u_collar.pass$_DFFE_PP_/QN
spare_46_oai22_0 Y eco_key_1_not_failed
# u_bucket_mem_0, island 19
spare_19_aoi22_0 A1 u_bucket_mem_0.u_collar.first_element[0]$_DFFE_PP_/QN
spare_19_aoi22_0 A2 u_bucket_mem_0.u_collar.first_element[1]$_DFFE_PP_/QN
spare_19_aoi22_0 B1 u_bucket_mem_0.u_collar.selected$_DFFE_PP_/QN
spare_19_aoi22_0 B2 u_bucket_mem_0.u_collar.selected$_DFFE_PP_/QN
spare_19_aoi22_0 Y eco_bucket_0_low_elements
spare_19_nor2_0 A u_bucket_mem_0.u_collar.first_element[2]$_DFFE_PP_/QN
spare_19_nor2_0 B u_bucket_mem_0.u_collar.selected$_DFFE_PP_/QN
spare_19_nor2_0 Y eco_bucket_0_high_element
spare_19_oai22_0 A1 eco_bucket_0_low_elements
spare_19_oai22_0 A2 eco_bucket_0_high_element
spare_19_oai22_0 B1 u_bucket_mem_0.u_collar.pass$_DFFE_PP_/QN
spare_19_oai22_0 B2 u_bucket_mem_0.u_collar.pass$_DFFE_PP_/QN
spare_19_oai22_0 Y eco_bucket_0_not_failed
# u_meta_mem_1, island 45
spare_45_aoi22_0 A1 u_meta_mem_1.u_collar.first_element[0]$_DFFE_PP_/QN
spare_45_aoi22_0 A2 u_meta_mem_1.u_collar.first_element[1]$_DFFE_PP_/QN
spare_45_aoi22_0 B1 u_meta_mem_1.u_collar.selected$_DFFE_PP_/QN
spare_45_aoi22_0 B2 u_meta_mem_1.u_collar.selected$_DFFE_PP_/QN
spare_45_aoi22_0 Y eco_meta_1_low_elements
spare_45_nor2_0 A u_meta_mem_1.u_collar.first_element[2]$_DFFE_PP_/QN
spare_45_nor2_0 B u_meta_mem_1.u_collar.selected$_DFFE_PP_/QN
spare_45_nor2_0 Y eco_meta_1_high_element
spare_45_oai22_0 A1 eco_meta_1_low_elements
spare_45_oai22_0 A2 eco_meta_1_high_element
spare_45_oai22_0 B1 u_meta_mem_1.u_collar.pass$_DFFE_PP_/QN
spare_45_oai22_0 B2 u_meta_mem_1.u_collar.pass$_DFFE_PP_/QN
spare_45_oai22_0 Y eco_meta_1_not_failed
# u_meta_mem_0, island 20
spare_20_aoi22_0 A1 u_meta_mem_0.u_collar.first_element[0]$_DFFE_PP_/QN
spare_20_aoi22_0 A2 u_meta_mem_0.u_collar.first_element[1]$_DFFE_PP_/QN
spare_20_aoi22_0 B1 u_meta_mem_0.u_collar.selected$_DFFE_PP_/QN
spare_20_aoi22_0 B2 u_meta_mem_0.u_collar.selected$_DFFE_PP_/QN
spare_20_aoi22_0 Y eco_meta_0_low_elements
spare_20_nor2_0 A u_meta_mem_0.u_collar.first_element[2]$_DFFE_PP_/QN
spare_20_nor2_0 B u_meta_mem_0.u_collar.selected$_DFFE_PP_/QN
spare_20_nor2_0 Y eco_meta_0_high_element
spare_20_oai22_0 A1 eco_meta_0_low_elements
spare_20_oai22_0 A2 eco_meta_0_high_element
spare_20_oai22_0 B1 u_meta_mem_0.u_collar.pass$_DFFE_PP_/QN
spare_20_oai22_0 B2 u_meta_mem_0.u_collar.pass$_DFFE_PP_/QN
spare_20_oai22_0 Y eco_meta_0_not_failed
# u_bucket_mem_1, island 47
spare_47_aoi22_0 A1 u_bucket_mem_1.u_collar.first_element[0]$_DFFE_PP_/QN
spare_47_aoi22_0 A2 u_bucket_mem_1.u_collar.first_element[1]$_DFFE_PP_/QN
spare_47_aoi22_0 B1 u_bucket_mem_1.u_collar.selected$_DFFE_PP_/QN
spare_47_aoi22_0 B2 u_bucket_mem_1.u_collar.selected$_DFFE_PP_/QN
spare_47_aoi22_0 Y eco_bucket_1_low_elements
spare_47_nor2_0 A u_bucket_mem_1.u_collar.first_element[2]$_DFFE_PP_/QN
spare_47_nor2_0 B u_bucket_mem_1.u_collar.selected$_DFFE_PP_/QN
spare_47_nor2_0 Y eco_bucket_1_high_element
spare_47_oai22_0 A1 eco_bucket_1_low_elements
spare_47_oai22_0 A2 eco_bucket_1_high_element
spare_47_oai22_0 B1 u_bucket_mem_1.u_collar.pass$_DFFE_PP_/QN
spare_47_oai22_0 B2 u_bucket_mem_1.u_collar.pass$_DFFE_PP_/QN
spare_47_oai22_0 Y eco_bucket_1_not_failed
# u_bucket_mem_2, island 23
spare_23_aoi22_0 A1 u_bucket_mem_2.u_collar.first_element[0]$_DFFE_PP_/QN
spare_23_aoi22_0 A2 u_bucket_mem_2.u_collar.first_element[1]$_DFFE_PP_/QN
spare_23_aoi22_0 B1 u_bucket_mem_2.u_collar.selected$_DFFE_PP_/QN
spare_23_aoi22_0 B2 u_bucket_mem_2.u_collar.selected$_DFFE_PP_/QN
spare_23_aoi22_0 Y eco_bucket_2_low_elements
spare_23_nor2_0 A u_bucket_mem_2.u_collar.first_element[2]$_DFFE_PP_/QN
spare_23_nor2_0 B u_bucket_mem_2.u_collar.selected$_DFFE_PP_/QN
spare_23_nor2_0 Y eco_bucket_2_high_element
spare_23_oai22_0 A1 eco_bucket_2_low_elements
spare_23_oai22_0 A2 eco_bucket_2_high_element
spare_23_oai22_0 B1 u_bucket_mem_2.u_collar.pass$_DFFE_PP_/QN
spare_23_oai22_0 B2 u_bucket_mem_2.u_collar.pass$_DFFE_PP_/QN
spare_23_oai22_0 Y eco_bucket_2_not_failed
# u_bucket_mem_3, island 48
spare_48_aoi22_0 A1 u_bucket_mem_3.u_collar.first_element[0]$_DFFE_PP_/QN
spare_48_aoi22_0 A2 u_bucket_mem_3.u_collar.first_element[1]$_DFFE_PP_/QN
spare_48_aoi22_0 B1 u_bucket_mem_3.u_collar.selected$_DFFE_PP_/QN
spare_48_aoi22_0 B2 u_bucket_mem_3.u_collar.selected$_DFFE_PP_/QN
spare_48_aoi22_0 Y eco_bucket_3_low_elements
spare_48_nor2_0 A u_bucket_mem_3.u_collar.first_element[2]$_DFFE_PP_/QN
spare_48_nor2_0 B u_bucket_mem_3.u_collar.selected$_DFFE_PP_/QN
spare_48_nor2_0 Y eco_bucket_3_high_element
spare_48_oai22_0 A1 eco_bucket_3_low_elements
spare_48_oai22_0 A2 eco_bucket_3_high_element
spare_48_oai22_0 B1 u_bucket_mem_3.u_collar.pass$_DFFE_PP_/QN
spare_48_oai22_0 B2 u_bucket_mem_3.u_collar.pass$_DFFE_PP_/QN
spare_48_oai22_0 Y eco_bucket_3_not_failed
# u_meta_mem_2, island 50
spare_50_aoi22_0 A1 u_meta_mem_2.u_collar.first_element[0]$_DFFE_PP_/QN
spare_50_aoi22_0 A2 u_meta_mem_2.u_collar.first_element[1]$_DFFE_PP_/QN
spare_50_aoi22_0 B1 u_meta_mem_2.u_collar.selected$_DFFE_PP_/QN
spare_50_aoi22_0 B2 u_meta_mem_2.u_collar.selected$_DFFE_PP_/QN
spare_50_aoi22_0 Y eco_meta_2_low_elements
spare_50_nor2_0 A u_meta_mem_2.u_collar.first_element[2]$_DFFE_PP_/QN
spare_50_nor2_0 B u_meta_mem_2.u_collar.selected$_DFFE_PP_/QN
spare_50_nor2_0 Y eco_meta_2_high_element
spare_50_oai22_0 A1 eco_meta_2_low_elements
spare_50_oai22_0 A2 eco_meta_2_high_element
spare_50_oai22_0 B1 u_meta_mem_2.u_collar.pass$_DFFE_PP_/QN
spare_50_oai22_0 B2 u_meta_mem_2.u_collar.pass$_DFFE_PP_/QN
spare_50_oai22_0 Y eco_meta_2_not_failed
# u_meta_mem_3, island 49
spare_49_aoi22_0 A1 u_meta_mem_3.u_collar.first_element[0]$_DFFE_PP_/QN
spare_49_aoi22_0 A2 u_meta_mem_3.u_collar.first_element[1]$_DFFE_PP_/QN
spare_49_aoi22_0 B1 u_meta_mem_3.u_collar.selected$_DFFE_PP_/QN
spare_49_aoi22_0 B2 u_meta_mem_3.u_collar.selected$_DFFE_PP_/QN
spare_49_aoi22_0 Y eco_meta_3_low_elements
spare_49_nor2_0 A u_meta_mem_3.u_collar.first_element[2]$_DFFE_PP_/QN
spare_49_nor2_0 B u_meta_mem_3.u_collar.selected$_DFFE_PP_/QN
spare_49_nor2_0 Y eco_meta_3_high_element
spare_49_oai22_0 A1 eco_meta_3_low_elements
spare_49_oai22_0 A2 eco_meta_3_high_element
spare_49_oai22_0 B1 u_meta_mem_3.u_collar.pass$_DFFE_PP_/QN
spare_49_oai22_0 B2 u_meta_mem_3.u_collar.pass$_DFFE_PP_/QN
spare_49_oai22_0 Y eco_meta_3_not_failed
# u_key_mem_2, island 52
spare_52_aoi22_0 A1 u_key_mem_2.u_collar.first_element[0]$_DFFE_PP_/QN
spare_52_aoi22_0 A2 u_key_mem_2.u_collar.first_element[1]$_DFFE_PP_/QN
spare_52_aoi22_0 B1 u_key_mem_2.u_collar.selected$_DFFE_PP_/QN
spare_52_aoi22_0 B2 u_key_mem_2.u_collar.selected$_DFFE_PP_/QN
spare_52_aoi22_0 Y eco_key_2_low_elements
spare_52_nor2_0 A u_key_mem_2.u_collar.first_element[2]$_DFFE_PP_/QN
spare_52_nor2_0 B u_key_mem_2.u_collar.selected$_DFFE_PP_/QN
spare_52_nor2_0 Y eco_key_2_high_element
spare_52_oai22_0 A1 eco_key_2_low_elements
spare_52_oai22_0 A2 eco_key_2_high_element
spare_52_oai22_0 B1 u_key_mem_2.u_collar.pass$_DFFE_PP_/QN
spare_52_oai22_0 B2 u_key_mem_2.u_collar.pass$_DFFE_PP_/QN
spare_52_oai22_0 Y eco_key_2_not_failed
# u_key_mem_3, island 51
spare_51_aoi22_0 A1 u_key_mem_3.u_collar.first_element[0]$_DFFE_PP_/QN
spare_51_aoi22_0 A2 u_key_mem_3.u_collar.first_element[1]$_DFFE_PP_/QN
spare_51_aoi22_0 B1 u_key_mem_3.u_collar.selected$_DFFE_PP_/QN
spare_51_aoi22_0 B2 u_key_mem_3.u_collar.selected$_DFFE_PP_/QN
spare_51_aoi22_0 Y eco_key_3_low_elements
spare_51_nor2_0 A u_key_mem_3.u_collar.first_element[2]$_DFFE_PP_/QN
spare_51_nor2_0 B u_key_mem_3.u_collar.selected$_DFFE_PP_/QN
spare_51_nor2_0 Y eco_key_3_high_element
spare_51_oai22_0 A1 eco_key_3_low_elements
spare_51_oai22_0 A2 eco_key_3_high_element
spare_51_oai22_0 B1 u_key_mem_3.u_collar.pass$_DFFE_PP_/QN
spare_51_oai22_0 B2 u_key_mem_3.u_collar.pass$_DFFE_PP_/QN
spare_51_oai22_0 Y eco_key_3_not_failed

# Any macro failed: NAND2 and NOR2 in turn over the eight collars in the middle of the band (x = 214 to
# 265 um), and over the two at x = 322 um and the two at x = 385 um. An INVx2 or a BUFx2 drives each long wire,
# and the x1 gates drive short ones.
spare_46_nand2_0 A eco_key_1_not_failed
spare_46_nand2_0 B eco_meta_1_not_failed
spare_46_nand2_0 Y eco_fail_a
spare_17_nand2_0 A eco_key_0_not_failed
spare_17_nand2_0 B eco_bucket_0_not_failed
spare_17_nand2_0 Y eco_fail_b
spare_20_nand2_0 A eco_meta_0_not_failed
spare_20_nand2_0 B eco_bucket_1_not_failed
spare_20_nand2_0 Y eco_fail_c
spare_23_nand2_0 A eco_bucket_2_not_failed
spare_23_nand2_0 B eco_bucket_3_not_failed
spare_23_nand2_0 Y eco_fail_d
spare_17_nor2_1 A eco_fail_a
spare_17_nor2_1 B eco_fail_b
spare_17_nor2_1 Y eco_pass_ab
spare_23_nor2_1 A eco_fail_c
spare_23_nor2_1 B eco_fail_d
spare_23_nor2_1 Y eco_pass_cd
spare_20_nand2_1 A eco_pass_ab
spare_20_nand2_1 B eco_pass_cd
spare_20_nand2_1 Y eco_fail_middle
spare_50_nand2_0 A eco_meta_2_not_failed
spare_50_nand2_0 B eco_meta_3_not_failed
spare_50_nand2_0 Y eco_fail_meta_east
spare_51_nand2_0 A eco_key_2_not_failed
spare_51_nand2_0 B eco_key_3_not_failed
spare_51_nand2_0 Y eco_fail_key_east
spare_50_nor2_1 A eco_fail_meta_east
spare_50_nor2_1 B eco_fail_key_east
spare_50_nor2_1 Y eco_pass_east
spare_50_inv_0 A eco_pass_east
spare_50_inv_0 Y eco_fail_east_1
spare_48_buf_0 A eco_fail_east_1
spare_48_buf_0 Y eco_fail_east
spare_20_nor2_1 A eco_fail_middle
spare_20_nor2_1 B eco_fail_east
spare_20_nor2_1 Y eco_pass_all

# Inverters along the 200 um from island 20 (x = 232 um) to the read data register of bit 4 (x = 30 um)
spare_20_inv_0 A eco_pass_all
spare_20_inv_0 Y eco_fail_all_1
spare_13_inv_0 A eco_fail_all_1
spare_13_inv_0 Y eco_pass_all_2
spare_07_inv_0 A eco_pass_all_2
spare_07_inv_0 Y eco_fail_all

# Done's QN to the counters through buffers, off the macros' path
spare_16_buf_0 A u_mbist.done$_DFFE_PP_/QN
spare_16_buf_0 Y eco_done_n_1
spare_10_buf_0 A eco_done_n_1
spare_10_buf_0 Y eco_done_n_2
spare_07_buf_0 A eco_done_n_2
spare_07_buf_0 Y eco_done_n

# STATUS bit 4, at the register's input. _58714_ loads the register: with reg_req high it takes the inverse of
# _58713_, the read data of bit 4 (zero on a write), and its pin A2 is reg_req. _58665_ decodes address 0x01
# (STATUS) for bit 3's read, and _43544_ gives reg_write. _58714_ takes instead _58713_ & ~(STATUS read & done &
# a macro failed), so the macros' path passes two gates in place of the whole read multiplexer. Repair after
# synthesis rebuffered reg_req and reused _43545_'s output for its inverse, so the edit takes reg_req from _58714_.
spare_03_nand2_0 A _58665_/Y
spare_03_nand2_0 B _58714_/A2
spare_03_nand2_0 Y eco_status_request_n
spare_03_nor2_0 A eco_status_request_n
spare_03_nor2_0 B _43544_/Y
spare_03_nor2_0 Y eco_status_read
spare_03_inv_0 A eco_status_read
spare_03_inv_0 Y eco_status_read_n
spare_03_nor2_1 A eco_status_read_n
spare_03_nor2_1 B eco_done_n
spare_03_nor2_1 Y eco_status_done
spare_03_inv_1 A _58713_/Y
spare_03_inv_1 Y eco_read_4
spare_03_aoi22_0 A1 eco_status_done
spare_03_aoi22_0 A2 eco_fail_all
spare_03_aoi22_0 B1 eco_read_4
spare_03_aoi22_0 B2 eco_read_4
spare_03_aoi22_0 Y eco_read_4_n
_58714_ B eco_read_4_n
