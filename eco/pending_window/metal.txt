# Metal-only ECO of release 2.4 on release 2.3's routed database
# spare INSTANCE CELL PIN=NET ...  takes a spare off its ties and wires it
# pin INSTANCE PIN NET             moves a pin to another net, or leaves it open (-)
# Nets named eco_* are new. The spares are those of groups 21 and 60, next to
# the snapshot's registers and the pending window's gate.

# round below commit: borrow chain of snap_round - snap_commit, bit 0
spare spare_21_nor2_3 NOR2xp33_ASAP7_75t_R A=ingest._1833_ B=ingest._0228_ Y=eco_borrow_0
spare spare_21_inv_2 INVx1_ASAP7_75t_R A=eco_borrow_0 Y=eco_borrow_n_0

# bit 1
spare spare_21_nand2_7 NAND2xp5_ASAP7_75t_R A=ingest._1832_ B=ingest._0229_ Y=eco_pair_1
spare spare_21_oai21_0 OAI21xp5_ASAP7_75t_R A1=ingest._1832_ A2=ingest._0229_ B=eco_borrow_n_0 Y=eco_carry_1
spare spare_21_nand2_5 NAND2xp5_ASAP7_75t_R A=eco_pair_1 B=eco_carry_1 Y=eco_borrow_n_1

# bit 2
spare spare_21_nor2_7 NOR2xp33_ASAP7_75t_R A=net1780 B=ingest._0230_ Y=eco_pair_2
spare spare_21_aoi21_0 AOI21xp5_ASAP7_75t_R A1=net1780 A2=ingest._0230_ B=eco_borrow_n_1 Y=eco_carry_2
spare spare_21_nor2_6 NOR2xp33_ASAP7_75t_R A=eco_pair_2 B=eco_carry_2 Y=eco_borrow_n_2

# bit 3
spare spare_21_nand2_4 NAND2xp5_ASAP7_75t_R A=ingest._3186_ B=ingest._0231_ Y=eco_pair_3
spare spare_60_oai21_0 OAI21xp5_ASAP7_75t_R A1=ingest._3186_ A2=ingest._0231_ B=eco_borrow_n_2 Y=eco_carry_3
spare spare_21_nand2_6 NAND2xp5_ASAP7_75t_R A=eco_pair_3 B=eco_carry_3 Y=eco_borrow_n_3

# bit 4
spare spare_21_nor2_5 NOR2xp33_ASAP7_75t_R A=ingest._1831_ B=ingest._0232_ Y=eco_pair_4
spare spare_60_aoi21_0 AOI21xp5_ASAP7_75t_R A1=ingest._1831_ A2=ingest._0232_ B=eco_borrow_n_3 Y=eco_carry_4
spare spare_21_nor2_2 NOR2xp33_ASAP7_75t_R A=eco_pair_4 B=eco_carry_4 Y=eco_borrow_n_4

# snapshot still holding committed rounds, low active
spare spare_21_inv_1 INVx1_ASAP7_75t_R A=eco_borrow_n_4 Y=eco_round_below_commit
spare spare_21_nand2_0 NAND2xp5_ASAP7_75t_R A=net1465 B=eco_round_below_commit Y=eco_snap_holding_n

# pending window gate: its snapshot term becomes the holding term
pin _09302_ A2 eco_snap_holding_n

# metal revision 1: bit 0 moves to its high cell
pin axi_regs.metal_rev.low0 L -
pin axi_regs.metal_rev.high0 H axi_regs._0335_
