# Release 1.2: metal-only patch of release 1.1's final database
#
# Each line joins pins to one net: 'net NAME PIN...'. NAME is a new net, or '=INSTANCE/PIN' for the
# net that an existing output pin drives. Every pin leaves the net it was on, so a spare input
# leaves its group's TIELO net. The spares are the groups of release 1.1 (spare_gN_KIND_0, places
# in its release folder). Registers give their inverted output (QN), so a leaf reads low while
# its register is set.
#
# STATUS.busy: u_csr_ahb.snapshot_busy takes core_busy | crossbar_busy | (tags_in_use != 0).
# Per crossbar port, entry_valid, queue_fill[1:0] and credit_used[2:0] are ORed in two groups
# beside that port's registers (group X ends in the port's term, group Y helps it).

# Port 0: X g14, Y g9
net =u_plane_crossbar.credit_used\[0\]\[0\]_reg/QN spare_g14_ao22_0/A1
net =u_plane_crossbar.credit_used\[0\]\[1\]_reg/QN spare_g14_ao22_0/A2
net =u_plane_crossbar.queue_fill\[0\]\[0\]_reg/QN spare_g9_ao22_0/A1
net =u_plane_crossbar.queue_fill\[0\]\[1\]_reg/QN spare_g9_ao22_0/A2
net =u_plane_crossbar.credit_used\[0\]\[2\]_reg/QN spare_g9_nand2_0/A
net =u_plane_crossbar.entry_valid\[0\]_reg/QN spare_g9_nand2_0/B
net eco_port0_credit_low_n spare_g14_ao22_0/Y spare_g14_nand2_0/A
net eco_port0_queue_n spare_g9_ao22_0/Y spare_g14_nand2_0/B
net eco_port0_credit_low spare_g14_nand2_0/Y spare_g14_nor2_0/A
net eco_port0_entry spare_g9_nand2_0/Y spare_g14_nor2_0/B
net eco_port0_busy_n spare_g14_nor2_0/Y spare_g14_inv_0/A

# Port 1: X g20, Y g19
net =u_plane_crossbar.credit_used\[1\]\[0\]_reg/QN spare_g20_ao22_0/A1
net =u_plane_crossbar.credit_used\[1\]\[1\]_reg/QN spare_g20_ao22_0/A2
net =u_plane_crossbar.queue_fill\[1\]\[0\]_reg/QN spare_g19_ao22_0/A1
net =u_plane_crossbar.queue_fill\[1\]\[1\]_reg/QN spare_g19_ao22_0/A2
net =u_plane_crossbar.credit_used\[1\]\[2\]_reg/QN spare_g19_nand2_0/A
net =u_plane_crossbar.entry_valid\[1\]_reg/QN spare_g19_nand2_0/B
net eco_port1_credit_low_n spare_g20_ao22_0/Y spare_g20_nand2_0/A
net eco_port1_queue_n spare_g19_ao22_0/Y spare_g20_nand2_0/B
net eco_port1_credit_low spare_g20_nand2_0/Y spare_g20_nor2_0/A
net eco_port1_entry spare_g19_nand2_0/Y spare_g20_nor2_0/B
net eco_port1_busy_n spare_g20_nor2_0/Y spare_g20_inv_0/A

# Port 2: X g25, Y g30
net =u_plane_crossbar.credit_used\[2\]\[0\]_reg/QN spare_g25_ao22_0/A1
net =u_plane_crossbar.credit_used\[2\]\[1\]_reg/QN spare_g25_ao22_0/A2
net =u_plane_crossbar.queue_fill\[2\]\[0\]_reg/QN spare_g30_ao22_0/A1
net =u_plane_crossbar.queue_fill\[2\]\[1\]_reg/QN spare_g30_ao22_0/A2
net =u_plane_crossbar.credit_used\[2\]\[2\]_reg/QN spare_g30_nand2_0/A
net =u_plane_crossbar.entry_valid\[2\]_reg/QN spare_g30_nand2_0/B
net eco_port2_credit_low_n spare_g25_ao22_0/Y spare_g25_nand2_0/A
net eco_port2_queue_n spare_g30_ao22_0/Y spare_g25_nand2_0/B
net eco_port2_credit_low spare_g25_nand2_0/Y spare_g25_nor2_0/A
net eco_port2_entry spare_g30_nand2_0/Y spare_g25_nor2_0/B
net eco_port2_busy_n spare_g25_nor2_0/Y spare_g25_inv_0/A

# Port 3: X g13, Y g24
net =u_plane_crossbar.queue_fill\[3\]\[0\]_reg/QN spare_g13_ao22_0/A1
net =u_plane_crossbar.queue_fill\[3\]\[1\]_reg/QN spare_g13_ao22_0/A2
net =u_plane_crossbar.credit_used\[3\]\[0\]_reg/QN spare_g24_ao22_0/A1
net =u_plane_crossbar.credit_used\[3\]\[1\]_reg/QN spare_g24_ao22_0/A2
net =u_plane_crossbar.credit_used\[3\]\[2\]_reg/QN spare_g24_nand2_0/A
net =u_plane_crossbar.entry_valid\[3\]_reg/QN spare_g24_nand2_0/B
net eco_port3_queue_n spare_g13_ao22_0/Y spare_g13_nand2_0/A
net eco_port3_credit_low_n spare_g24_ao22_0/Y spare_g13_nand2_0/B
net eco_port3_queue spare_g13_nand2_0/Y spare_g13_nor2_0/A
net eco_port3_entry spare_g24_nand2_0/Y spare_g13_nor2_0/B
net eco_port3_busy_n spare_g13_nor2_0/Y spare_g13_inv_0/A

# Four ports into one term, which runs south-west to the register block
net eco_port0_busy spare_g14_inv_0/Y spare_g9_nor2_0/A
net eco_port1_busy spare_g20_inv_0/Y spare_g9_nor2_0/B
net eco_port2_busy spare_g25_inv_0/Y spare_g24_nor2_0/A
net eco_port3_busy spare_g13_inv_0/Y spare_g24_nor2_0/B
net eco_ports01_idle spare_g9_nor2_0/Y spare_g8_nand2_0/A
net eco_ports23_idle spare_g24_nor2_0/Y spare_g8_nand2_0/B
net eco_crossbar_busy spare_g8_nand2_0/Y spare_g2_nor2_0/A

# Tags out of FREE, from the six tags_in_use registers beside the register block
net =u_plane_store.tags_in_use\[0\]_reg/QN spare_g7_ao22_0/A1
net =u_plane_store.tags_in_use\[1\]_reg/QN spare_g7_ao22_0/A2
net =u_plane_store.tags_in_use\[2\]_reg/QN spare_g2_ao22_0/A1
net =u_plane_store.tags_in_use\[3\]_reg/QN spare_g2_ao22_0/A2
net =u_plane_store.tags_in_use\[4\]_reg/QN spare_g12_nand2_0/A
net =u_plane_store.tags_in_use\[5\]_reg/QN spare_g12_nand2_0/B
net eco_tags_low_n spare_g7_ao22_0/Y spare_g7_nand2_0/A
net eco_tags_mid_n spare_g2_ao22_0/Y spare_g7_nand2_0/B
net eco_tags_low spare_g7_nand2_0/Y spare_g7_nor2_0/A
net eco_tags_high spare_g12_nand2_0/Y spare_g7_nor2_0/B
net eco_tags_free spare_g7_nor2_0/Y spare_g2_nand2_0/B

# The old core_busy and the two new terms into the snapshot register. The inverter that drives
# core_busy keeps its place and now feeds the spare NOR2 alone.
net =_151031_/Y spare_g2_nor2_0/B
net eco_core_crossbar_idle spare_g2_nor2_0/Y spare_g2_nand2_0/A
net eco_status_busy spare_g2_nand2_0/Y u_csr_ahb.snapshot_busy_reg/D

# ID: 0x50530002 in place of 0x50530001
# A read of word 0 (ahb_addr[11:2] all zero) now returns bit 0 low and bit 1 high. _135527_ and
# _135528_ are the read decode's OR4 of ahb_addr[9:6] and OR3 of ahb_addr[11:10] and [3],
# input11242, input11244 and input11245 the port buffers of ahb_addr[2], [4] and [5], and
# _135524_ the read transfer (HSEL, HTRANS[1], HREADY, not HWRITE). _135791_ and _135781_ are
# the AND2 cells that take HRESETn and the read data of bits 0 and 1, whose B inputs the
# OAI22 cells _135790_ and _135780_ drive.
net =_135527_/Y spare_g1_nor2_0/A
net =_135528_/Y spare_g1_nor2_0/B
net =input11242/Y spare_g0_nor2_0/A
net =input11244/Y spare_g0_nor2_0/B
net eco_id_upper_zero spare_g1_nor2_0/Y spare_g0_nand2_0/A
net eco_id_lower_zero spare_g0_nor2_0/Y spare_g0_nand2_0/B
net eco_id_word_nonzero spare_g0_nand2_0/Y spare_g6_nor2_0/A
net =input11245/Y spare_g6_nor2_0/B
net eco_id_word spare_g6_nor2_0/Y spare_g1_nand2_0/A
net =_135524_/Y spare_g1_nand2_0/B
net eco_id_read_n spare_g1_nand2_0/Y spare_g1_ao22_0/A2 spare_g6_nand2_0/B
net =_135790_/Y spare_g1_ao22_0/A1
net eco_id_bit0 spare_g1_ao22_0/Y _135791_/B
net =_135780_/Y spare_g1_inv_0/A
net eco_id_bit1_n spare_g1_inv_0/Y spare_g6_nand2_0/A
net eco_id_bit1 spare_g6_nand2_0/Y _135781_/B
