# Connection edits of variant any_count, written by flow/eco_map.py from csc_top_logic.txt; do not edit
create_net eco_count_over
create_net eco_low_clear
create_net eco_middle_clear
create_net eco_drop
create_net eco_overflow_d
create_net eco_status_bit3
disconnect spare_g056_flop D
connect spare_g056_flop D eco_overflow_d
connect spare_g056_ao22 Y eco_count_over
disconnect spare_g056_ao22 A1
connect spare_g056_ao22 A1 _18546_
disconnect spare_g056_ao22 A2
connect spare_g056_ao22 A2 _28692_
disconnect spare_g056_ao22 B1
connect spare_g056_ao22 B1 _18546_
disconnect spare_g056_ao22 B2
connect spare_g056_ao22 B2 _18545_
connect spare_g056_nor2 Y eco_low_clear
disconnect spare_g056_nor2 A
connect spare_g056_nor2 A _28689_
disconnect spare_g056_nor2 B
connect spare_g056_nor2 B _28693_
connect spare_g075_nor2 Y eco_middle_clear
disconnect spare_g075_nor2 A
connect spare_g075_nor2 A _28699_
disconnect spare_g075_nor2 B
connect spare_g075_nor2 B eco_count_over
connect spare_g056_aoi21 Y eco_drop
disconnect spare_g056_aoi21 A1
connect spare_g056_aoi21 A1 eco_low_clear
disconnect spare_g056_aoi21 A2
connect spare_g056_aoi21 A2 eco_middle_clear
disconnect spare_g056_aoi21 B
connect spare_g056_aoi21 B _28697_
connect spare_g056_oai21 Y eco_overflow_d
disconnect spare_g056_oai21 A1
connect spare_g056_oai21 A1 spare_g056_flop_scan_out
disconnect spare_g056_oai21 A2
connect spare_g056_oai21 A2 eco_drop
disconnect spare_g056_oai21 B
connect spare_g056_oai21 B _28696_
connect spare_g075_ao22 Y eco_status_bit3
disconnect spare_g075_ao22 A1
connect spare_g075_ao22 A1 _26460_
disconnect spare_g075_ao22 A2
connect spare_g075_ao22 A2 _26460_
disconnect spare_g075_ao22 B1
connect spare_g075_ao22 B1 _11289_
disconnect spare_g075_ao22 B2
connect spare_g075_ao22 B2 spare_g056_flop_scan_out
disconnect u_bist.read_word\[3\]$_DFF_P_ D
connect u_bist.read_word\[3\]$_DFF_P_ D eco_status_bit3
disconnect _44883_ A
connect _44883_ A spare_g070_lo
create_net eco_g063_hi
connect spare_g063_tiehi H eco_g063_hi
disconnect _44908_ A
connect _44908_ A eco_g063_hi
