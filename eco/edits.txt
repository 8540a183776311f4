# edits.txt : logical edits of release 1.3, written by eco/make_edits.py
#
# One line for each spare pin that the change connects: the spare, its pin,
# how the revision's database resolves the net, and what the net is. Spares
# are chosen by distance in the base layout; the north revision keeps their
# names. Tie LO inputs keep the tie connection that they have.
#
# spare                            pin      kind            argument                                             meaning

# late_term[0]: late term of die 0 in ev_underrun, cleared under cfg_blank[0] (nor2, 762.2 um to its anchors)
  spare_west_1_nor21               Y        new             eco_late_term_0                                      late_term[0]
  spare_west_1_nor21               A        new             eco_late_input_n_0                                   late_input_n[0]
  spare_west_1_nor21               B        new             eco_cfg_blank_0                                      cfg_blank[0]
  spare_west_1_nor21               Y        drives          _058761_/A2                                          late_term[0] in place of the old net; late term of die 0 in ev_underrun

# late_input_n[0]: late term of die 0, inverted (inv, 612.0 um to its anchors)
  spare_west_1_inv0                Y        new             eco_late_input_n_0                                   late_input_n[0]
  spare_west_1_inv0                A        pin_net         _058761_/A2                                          late term of die 0 in ev_underrun

# late_term[1]: late term of die 1 in ev_underrun, cleared under cfg_blank[1] (nor2, 706.1 um to its anchors)
  spare_west_1_nor20               Y        new             eco_late_term_1                                      late_term[1]
  spare_west_1_nor20               A        new             eco_late_input_n_1                                   late_input_n[1]
  spare_west_1_nor20               B        new             eco_cfg_blank_1                                      cfg_blank[1]
  spare_west_1_nor20               Y        drives          _058761_/B2                                          late_term[1] in place of the old net; late term of die 1 in ev_underrun

# late_input_n[1]: late term of die 1, inverted (inv, 664.2 um to its anchors)
  spare_west_1_inv1                Y        new             eco_late_input_n_1                                   late_input_n[1]
  spare_west_1_inv1                A        pin_net         _058761_/B2                                          late term of die 1 in ev_underrun

# late_term[2]: not-late term of die 2 in ev_underrun, set under cfg_blank[2] (inv, 705.7 um to its anchors)
  spare_west_3_inv1                Y        new             eco_late_term_2                                      late_term[2]
  spare_west_3_inv1                A        new             eco_late_clear_n_2                                   late_clear_n[2]
  spare_west_3_inv1                Y        drives          _058760_/A1                                          late_term[2] in place of the old net; not-late term of die 2 in ev_underrun

# late_clear_n[2]: not-late term of die 2 or cfg_blank[2], inverted (nor2, 1334.1 um to its anchors)
  spare_west_3_nor20               Y        new             eco_late_clear_n_2                                   late_clear_n[2]
  spare_west_3_nor20               A        pin_net         _058760_/A1                                          not-late term of die 2 in ev_underrun
  spare_west_3_nor20               B        new             eco_cfg_blank_2                                      cfg_blank[2]

# late_term[3]: not-late term of die 3 in ev_underrun, set under cfg_blank[3] (inv, 678.1 um to its anchors)
  spare_west_3_inv0                Y        new             eco_late_term_3                                      late_term[3]
  spare_west_3_inv0                A        new             eco_late_clear_n_3                                   late_clear_n[3]
  spare_west_3_inv0                Y        drives          _058760_/B1                                          late_term[3] in place of the old net; not-late term of die 3 in ev_underrun

# late_clear_n[3]: not-late term of die 3 or cfg_blank[3], inverted (nor2, 880.6 um to its anchors)
  spare_west_3_nor21               Y        new             eco_late_clear_n_3                                   late_clear_n[3]
  spare_west_3_nor21               A        pin_net         _058760_/B1                                          not-late term of die 3 in ev_underrun
  spare_west_3_nor21               B        new             eco_cfg_blank_3                                      cfg_blank[3]

# id_read_n: read of ID, inverted (inv, 3347.5 um to its anchors)
  spare_west_0_inv1                Y        new             eco_id_read_n                                        id_read_n
  spare_west_0_inv1                A        net             _001224_                                             read of ID

# hrdata[0]: hrdata[0] with METAL_REV[0] on an ID read (inv, 287.6 um to its anchors)
  spare_west_0_inv0                Y        new             eco_hrdata_0                                         hrdata[0]
  spare_west_0_inv0                A        new             eco_hrdata_n_0                                       hrdata_n[0]
  spare_west_0_inv0                Y        drives          after:_030746_                                       hrdata[0] in place of the old net; _030746_ (its load)

# hrdata_n[0]: hrdata[0] or METAL_REV[0] on an ID read, inverted (nor2, 1289.1 um to its anchors)
  spare_west_0_nor21               Y        new             eco_hrdata_n_0                                       hrdata_n[0]
  spare_west_0_nor21               A        pin_net         _030746_/X                                           hrdata[0] logic
  spare_west_0_nor21               B        new             eco_metal_rev_0                                      metal_rev[0]

# metal_rev[0]: METAL_REV[0] on an ID read; its tie sets the bit (nor2, 1993.3 um to its anchors)
  spare_south_0_nor21              Y        new             eco_metal_rev_0                                      metal_rev[0]
  spare_south_0_nor21              A        new             eco_id_read_n                                        id_read_n
  spare_south_0_nor21              B        tie             LO south_0                                           constant 0

# hrdata[1]: hrdata[1] with METAL_REV[1] on an ID read (inv, 930.4 um to its anchors)
  spare_west_2_inv0                Y        new             eco_hrdata_1                                         hrdata[1]
  spare_west_2_inv0                A        new             eco_hrdata_n_1                                       hrdata_n[1]
  spare_west_2_inv0                Y        drives          after:_030761_                                       hrdata[1] in place of the old net; _030761_ (its load)

# hrdata_n[1]: hrdata[1] or METAL_REV[1] on an ID read, inverted (nor2, 1968.2 um to its anchors)
  spare_west_2_nor21               Y        new             eco_hrdata_n_1                                       hrdata_n[1]
  spare_west_2_nor21               A        pin_net         _030761_/Y                                           hrdata[1] logic
  spare_west_2_nor21               B        new             eco_metal_rev_1                                      metal_rev[1]

# metal_rev[1]: METAL_REV[1] on an ID read; its tie sets the bit (nor2, 3098.3 um to its anchors)
  spare_west_4_nor21               Y        new             eco_metal_rev_1                                      metal_rev[1]
  spare_west_4_nor21               A        new             eco_id_read_n                                        id_read_n
  spare_west_4_nor21               B        tie             HI west_4                                            constant 1

# hrdata[24]: hrdata[24] with BLANK on a DIE read (inv, 442.3 um to its anchors)
  spare_west_2_inv1                Y        new             eco_hrdata_24                                        hrdata[24]
  spare_west_2_inv1                A        new             eco_hrdata_n_24                                      hrdata_n[24]
  spare_west_2_inv1                Y        drives          after:_031113_                                       hrdata[24] in place of the old net; _031113_ (its load)

# hrdata_n[24]: hrdata[24] or BLANK on a DIE read, inverted (a21oi, 1558.5 um to its anchors)
  spare_west_2_a21oi0              Y        new             eco_hrdata_n_24                                      hrdata_n[24]
  spare_west_2_a21oi0              A1       new             eco_die_read                                         die_read
  spare_west_2_a21oi0              A2       new             eco_blank_word                                       blank_word
  spare_west_2_a21oi0              B1       pin_net         _031113_/Y                                           hrdata[24] logic

# die_read: read of DIE0 to DIE3 (nor2, 2269.6 um to its anchors)
  spare_west_2_nor20               Y        new             eco_die_read                                         die_read
  spare_west_2_nor20               A        new             eco_die_read_n                                       die_read_n
  spare_west_2_nor20               B        net             _000833_                                             data_word[9:8] not 0

# die_read_n: read of words 0x00C to 0x00F, data_word[9:8] aside, inverted (nand2, 1481.5 um to its anchors)
  spare_west_0_nand20              Y        new             eco_die_read_n                                       die_read_n
  spare_west_0_nand20              A        net             _000913_                                             read_active of the register file
  spare_west_0_nand20              B        net             _000870_                                             data_word[7:2] = 3

# blank_word: BLANK of the DIE register that data_word[1:0] selects (mux2, 2921.9 um to its anchors)
  spare_west_0_mux20               X        new             eco_blank_word                                       blank_word
  spare_west_0_mux20               A0       new             eco_blank_low                                        blank_low
  spare_west_0_mux20               A1       new             eco_blank_high                                       blank_high
  spare_west_0_mux20               S        net             u_ahb_regs.data_word\[1\]                            data_word[1]

# blank_low: BLANK of DIE0 or DIE1 by data_word[0] (mux2, 2107.6 um to its anchors)
  spare_west_1_mux20               X        new             eco_blank_low                                        blank_low
  spare_west_1_mux20               A0       new             eco_die_blank_0                                      die_blank[0]
  spare_west_1_mux20               A1       new             eco_die_blank_1                                      die_blank[1]
  spare_west_1_mux20               S        net             u_ahb_regs.data_word\[0\]                            data_word[0]

# blank_high: BLANK of DIE2 or DIE3 by data_word[0] (mux2, 4276.7 um to its anchors)
  spare_south_0_mux20              X        new             eco_blank_high                                       blank_high
  spare_south_0_mux20              A0       new             eco_die_blank_2                                      die_blank[2]
  spare_south_0_mux20              A1       new             eco_die_blank_3                                      die_blank[3]
  spare_south_0_mux20              S        net             u_ahb_regs.data_word\[0\]                            data_word[0]

# die_blank[0]: u_ahb_regs.die_blank[0], BLANK of DIE0 (sdfrtp, 1504.2 um to its anchors)
  spare_west_0_sdfrtp0             Q        new             eco_die_blank_0                                      die_blank[0]
  spare_west_0_sdfrtp0             D        new             eco_blank_next_0                                     blank_next[0]
  spare_west_0_sdfrtp0             CLK      clock_of        u_ahb_regs.reg_threshold\[2\]$_DFFE_PP0P_            fabric register 16 um away
  spare_west_0_sdfrtp0             RESET_B  reset_of        u_ahb_regs.reg_threshold\[2\]$_DFFE_PP0P_           
  spare_west_0_sdfrtp0             SCE      scan_enable_of  u_ahb_regs.reg_threshold\[2\]$_DFFE_PP0P_           
  spare_west_0_sdfrtp0             SCD      scan_after      u_ahb_regs.reg_threshold\[2\]$_DFFE_PP0P_           

# die_blank[1]: u_ahb_regs.die_blank[1], BLANK of DIE1 (sdfrtp, 2659.0 um to its anchors)
  spare_west_1_sdfrtp0             Q        new             eco_die_blank_1                                      die_blank[1]
  spare_west_1_sdfrtp0             D        new             eco_blank_next_1                                     blank_next[1]
  spare_west_1_sdfrtp0             CLK      clock_of        u_ahb_regs.reg_threshold\[4\]$_DFFE_PP0P_            fabric register 165 um away
  spare_west_1_sdfrtp0             RESET_B  reset_of        u_ahb_regs.reg_threshold\[4\]$_DFFE_PP0P_           
  spare_west_1_sdfrtp0             SCE      scan_enable_of  u_ahb_regs.reg_threshold\[4\]$_DFFE_PP0P_           
  spare_west_1_sdfrtp0             SCD      scan_after      u_ahb_regs.reg_threshold\[4\]$_DFFE_PP0P_           

# die_blank[2]: u_ahb_regs.die_blank[2], BLANK of DIE2 (sdfrtp, 3831.1 um to its anchors)
  spare_south_0_sdfrtp0            Q        new             eco_die_blank_2                                      die_blank[2]
  spare_south_0_sdfrtp0            D        new             eco_blank_next_2                                     blank_next[2]
  spare_south_0_sdfrtp0            CLK      clock_of        u_ahb_regs.reg_dither_seed\[1\]$_DFFE_PP0P_          fabric register 263 um away
  spare_south_0_sdfrtp0            RESET_B  reset_of        u_ahb_regs.reg_dither_seed\[1\]$_DFFE_PP0P_         
  spare_south_0_sdfrtp0            SCE      scan_enable_of  u_ahb_regs.reg_dither_seed\[1\]$_DFFE_PP0P_         
  spare_south_0_sdfrtp0            SCD      scan_after      u_ahb_regs.reg_dither_seed\[1\]$_DFFE_PP0P_         

# die_blank[3]: u_ahb_regs.die_blank[3], BLANK of DIE3 (sdfrtp, 4183.0 um to its anchors)
  spare_west_2_sdfrtp0             Q        new             eco_die_blank_3                                      die_blank[3]
  spare_west_2_sdfrtp0             D        new             eco_blank_next_3                                     blank_next[3]
  spare_west_2_sdfrtp0             CLK      clock_of        u_ahb_regs.ramp_word\[3\]\[30\]$_DFFE_PP0P_          fabric register 153 um away
  spare_west_2_sdfrtp0             RESET_B  reset_of        u_ahb_regs.ramp_word\[3\]\[30\]$_DFFE_PP0P_         
  spare_west_2_sdfrtp0             SCE      scan_enable_of  u_ahb_regs.ramp_word\[3\]\[30\]$_DFFE_PP0P_         
  spare_west_2_sdfrtp0             SCD      scan_after      u_ahb_regs.ramp_word\[3\]\[30\]$_DFFE_PP0P_         

# stage_blank_next: stage_blank[0] set for a blanked die (nand2, 950.6 um to its anchors)
  spare_west_3_nand20              Y        new             eco_stage_blank_next                                 stage_blank_next
  spare_west_3_nand20              A        new             eco_stage_line_n                                     stage_line_n
  spare_west_3_nand20              B        new             eco_blank_none                                       blank_none
  spare_west_3_nand20              Y        drives          u_fire_seq.stage_blank\[0\]$_DFF_P_/D                stage_blank_next in place of the old net; next state of u_fire_seq.stage_blank[0], !line_data[current_die]

# stage_line_n: line_data of the current die, as the flag's logic gives it (inv, 1606.2 um to its anchors)
  spare_west_5_inv0                Y        new             eco_stage_line_n                                     stage_line_n
  spare_west_5_inv0                A        pin_net         u_fire_seq.stage_blank\[0\]$_DFF_P_/D                next state of u_fire_seq.stage_blank[0], !line_data[current_die]

# blank_none: the current die not blanked (nor2, 1267.2 um to its anchors)
  spare_west_5_nor21               Y        new             eco_blank_none                                       blank_none
  spare_west_5_nor21               A        new             eco_blank_pair_low                                   blank_pair_low
  spare_west_5_nor21               B        new             eco_blank_pair_high                                  blank_pair_high

# blank_pair_low: current die 0 or 1 and blanked (nand2, 1069.7 um to its anchors)
  spare_west_3_nand21              Y        new             eco_blank_pair_low                                   blank_pair_low
  spare_west_3_nand21              A        new             eco_blank_select_n_0                                 blank_select_n[0]
  spare_west_3_nand21              B        new             eco_blank_select_n_1                                 blank_select_n[1]

# blank_pair_high: current die 2 or 3 and blanked (nand2, 921.8 um to its anchors)
  spare_west_2_nand20              Y        new             eco_blank_pair_high                                  blank_pair_high
  spare_west_2_nand20              A        new             eco_blank_select_n_2                                 blank_select_n[2]
  spare_west_2_nand20              B        new             eco_blank_select_n_3                                 blank_select_n[3]

# blank_select_n[0]: current die 0 and blanked, inverted (nand2, 1188.5 um to its anchors)
  spare_west_1_nand20              Y        new             eco_blank_select_n_0                                 blank_select_n[0]
  spare_west_1_nand20              A        pin_net         _058541_/B2                                          current die is 0
  spare_west_1_nand20              B        new             eco_cfg_blank_0                                      cfg_blank[0]

# blank_select_n[1]: current die 1 and blanked, inverted (nand2, 1026.7 um to its anchors)
  spare_west_1_nand21              Y        new             eco_blank_select_n_1                                 blank_select_n[1]
  spare_west_1_nand21              A        pin_net         _058541_/A2                                          current die is 1
  spare_west_1_nand21              B        new             eco_cfg_blank_1                                      cfg_blank[1]

# blank_select_n[2]: current die 2 and blanked, inverted (nand2, 1339.4 um to its anchors)
  spare_west_0_nand21              Y        new             eco_blank_select_n_2                                 blank_select_n[2]
  spare_west_0_nand21              A        pin_net         _058540_/B1                                          current die is 2
  spare_west_0_nand21              B        new             eco_cfg_blank_2                                      cfg_blank[2]

# blank_select_n[3]: current die 3 and blanked, inverted (nand2, 1016.6 um to its anchors)
  spare_west_2_nand21              Y        new             eco_blank_select_n_3                                 blank_select_n[3]
  spare_west_2_nand21              A        pin_net         _058540_/A1                                          current die is 3
  spare_west_2_nand21              B        new             eco_cfg_blank_3                                      cfg_blank[3]

# cfg_blank[0]: u_cfg_cdc.cfg_blank[0], shadow of BLANK (sdfxtp, 776.2 um to its anchors)
  spare_west_0_sdfxtp1             Q        new             eco_cfg_blank_0                                      cfg_blank[0]
  spare_west_0_sdfxtp1             D        new             eco_die_blank_copy_0                                 die_blank_copy[0]
  spare_west_0_sdfxtp1             CLK      clock_of        u_cfg_cdc.cfg_offset\[2\]$_DFF_PP0_                  shadow register 39 um away
  spare_west_0_sdfxtp1             SCE      scan_enable_of  u_cfg_cdc.cfg_offset\[2\]$_DFF_PP0_                 
  spare_west_0_sdfxtp1             SCD      scan_after      u_cfg_cdc.cfg_offset\[2\]$_DFF_PP0_                 

# cfg_blank[1]: u_cfg_cdc.cfg_blank[1], shadow of BLANK (sdfxtp, 1590.9 um to its anchors)
  spare_west_1_sdfxtp1             Q        new             eco_cfg_blank_1                                      cfg_blank[1]
  spare_west_1_sdfxtp1             D        new             eco_die_blank_copy_1                                 die_blank_copy[1]
  spare_west_1_sdfxtp1             CLK      clock_of        u_cfg_cdc.cfg_lines\[3\]$_DFF_PP0_                   shadow register 154 um away
  spare_west_1_sdfxtp1             SCE      scan_enable_of  u_cfg_cdc.cfg_lines\[3\]$_DFF_PP0_                  
  spare_west_1_sdfxtp1             SCD      scan_after      u_cfg_cdc.cfg_lines\[3\]$_DFF_PP0_                  

# cfg_blank[2]: u_cfg_cdc.cfg_blank[2], shadow of BLANK (sdfxtp, 1251.4 um to its anchors)
  spare_west_0_sdfxtp0             Q        new             eco_cfg_blank_2                                      cfg_blank[2]
  spare_west_0_sdfxtp0             D        new             eco_die_blank_copy_2                                 die_blank_copy[2]
  spare_west_0_sdfxtp0             CLK      clock_of        u_cfg_cdc.cfg_offset\[1\]$_DFF_PP0_                  shadow register 39 um away
  spare_west_0_sdfxtp0             SCE      scan_enable_of  u_cfg_cdc.cfg_offset\[1\]$_DFF_PP0_                 
  spare_west_0_sdfxtp0             SCD      scan_after      u_cfg_cdc.cfg_offset\[1\]$_DFF_PP0_                 

# cfg_blank[3]: u_cfg_cdc.cfg_blank[3], shadow of BLANK (sdfxtp, 2245.8 um to its anchors)
  spare_west_2_sdfxtp1             Q        new             eco_cfg_blank_3                                      cfg_blank[3]
  spare_west_2_sdfxtp1             D        new             eco_die_blank_copy_3                                 die_blank_copy[3]
  spare_west_2_sdfxtp1             CLK      clock_of        u_cfg_cdc.cfg_stagger\[7\]$_DFF_PP0_                 shadow register 201 um away
  spare_west_2_sdfxtp1             SCE      scan_enable_of  u_cfg_cdc.cfg_stagger\[7\]$_DFF_PP0_                
  spare_west_2_sdfxtp1             SCD      scan_after      u_cfg_cdc.cfg_stagger\[7\]$_DFF_PP0_                

# die_blank_copy[0]: u_ahb_regs.die_blank[0], buffered (buf, 767.8 um to its anchors)
  spare_west_0_buf0                X        new             eco_die_blank_copy_0                                 die_blank_copy[0]
  spare_west_0_buf0                A        new             eco_die_blank_0                                      die_blank[0]

# die_blank_copy[1]: u_ahb_regs.die_blank[1], buffered (buf, 1046.5 um to its anchors)
  spare_west_1_buf0                X        new             eco_die_blank_copy_1                                 die_blank_copy[1]
  spare_west_1_buf0                A        new             eco_die_blank_1                                      die_blank[1]

# die_blank_copy[2]: u_ahb_regs.die_blank[2], buffered (buf, 1531.1 um to its anchors)
  spare_south_0_buf0               X        new             eco_die_blank_copy_2                                 die_blank_copy[2]
  spare_south_0_buf0               A        new             eco_die_blank_2                                      die_blank[2]

# die_blank_copy[3]: u_ahb_regs.die_blank[3], buffered (buf, 630.5 um to its anchors)
  spare_west_2_buf0                X        new             eco_die_blank_copy_3                                 die_blank_copy[3]
  spare_west_2_buf0                A        new             eco_die_blank_3                                      die_blank[3]

# blank_next[0]: next state of die_blank[0], hwdata[24] on a DIE0 write (mux2, 1619.9 um to its anchors)
  spare_west_2_mux20               X        new             eco_blank_next_0                                     blank_next[0]
  spare_west_2_mux20               A0       new             eco_die_blank_copy_0                                 die_blank_copy[0]
  spare_west_2_mux20               A1       port_in         hwdata[24]                                           hwdata[24] after its input buffer
  spare_west_2_mux20               S        net             _007034_                                             write of DIE0

# blank_next[1]: next state of die_blank[1], hwdata[24] on a DIE1 write (mux2, 4222.0 um to its anchors)
  spare_west_5_mux20               X        new             eco_blank_next_1                                     blank_next[1]
  spare_west_5_mux20               A0       new             eco_die_blank_copy_1                                 die_blank_copy[1]
  spare_west_5_mux20               A1       port_in         hwdata[24]                                           hwdata[24] after its input buffer
  spare_west_5_mux20               S        net             _007049_                                             write of DIE1

# blank_next[2]: next state of die_blank[2], hwdata[24] on a DIE2 write (mux2, 2966.9 um to its anchors)
  spare_west_3_mux20               X        new             eco_blank_next_2                                     blank_next[2]
  spare_west_3_mux20               A0       new             eco_die_blank_copy_2                                 die_blank_copy[2]
  spare_west_3_mux20               A1       port_in         hwdata[24]                                           hwdata[24] after its input buffer
  spare_west_3_mux20               S        net             _007057_                                             write of DIE2

# blank_next[3]: next state of die_blank[3], hwdata[24] on a DIE3 write (mux2, 2800.5 um to its anchors)
  spare_west_4_mux20               X        new             eco_blank_next_3                                     blank_next[3]
  spare_west_4_mux20               A0       new             eco_die_blank_copy_3                                 die_blank_copy[3]
  spare_west_4_mux20               A1       port_in         hwdata[24]                                           hwdata[24] after its input buffer
  spare_west_4_mux20               S        net             _007067_                                             write of DIE3
