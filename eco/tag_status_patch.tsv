# Release 1.8's patch as gates of the spare types, mapped by hand from eco/tag_status_rtl.patch
# Each existing net that the patch taps is found on release 1.7's final layout by the query in its row
# (pin: instance and pin; inverted: the output of the one inverter on an instance's pin's net; mux: pin
# of the cell that drives the D pin of the named register; net: by name, with the master that must drive it).
# Taps whose wire reaches above the ECO's layers are avoided: bit 0 of the counter is taken from its
# inverter, and the STATUS decode is built from the inputs of the one that drives M7. Equivalence of the final netlist with release 1.8's RTL proves
# the taps. The gates are listed so that every input is a tap or an earlier gate.
kind	name	type	pins	meaning
tap	count_0	inverted	u_status.unknown_tag_count[0]$_DFFE_PP_ QN	UNKNOWN_TAG_COUNT bit 0 (its QN net reaches M5)
tap	count_n_1	pin	u_status.unknown_tag_count[1]$_DFFE_PP_ QN	bit 1, inverted
tap	count_n_2	pin	u_status.unknown_tag_count[2]$_DFFE_PP_ QN	bit 2, inverted
tap	count_n_3	pin	u_status.unknown_tag_count[3]$_DFFE_PP_ QN	bit 3, inverted
tap	count_n_4	pin	u_status.unknown_tag_count[4]$_DFFE_PP_ QN	bit 4, inverted
tap	count_n_5	pin	u_status.unknown_tag_count[5]$_DFFE_PP_ QN	bit 5, inverted
tap	count_n_6	pin	u_status.unknown_tag_count[6]$_DFFE_PP_ QN	bit 6, inverted
tap	count_n_7	pin	u_status.unknown_tag_count[7]$_DFFE_PP_ QN	bit 7, inverted
tap	count_n_8	pin	u_status.unknown_tag_count[8]$_DFFE_PP_ QN	bit 8, inverted
tap	count_n_9	pin	u_status.unknown_tag_count[9]$_DFFE_PP_ QN	bit 9, inverted
tap	count_n_10	pin	u_status.unknown_tag_count[10]$_DFFE_PP_ QN	bit 10, inverted
tap	count_n_11	pin	u_status.unknown_tag_count[11]$_DFFE_PP_ QN	bit 11, inverted
tap	count_n_12	pin	u_status.unknown_tag_count[12]$_DFFE_PP_ QN	bit 12, inverted
tap	count_n_13	pin	u_status.unknown_tag_count[13]$_DFFE_PP_ QN	bit 13, inverted
tap	count_n_14	pin	u_status.unknown_tag_count[14]$_DFFE_PP_ QN	bit 14, inverted
tap	count_n_15	pin	u_status.unknown_tag_count[15]$_DFFE_PP_ QN	bit 15, inverted
tap	value_4	mux	u_axil_port.axil_rdata[4]$_DFFE_PP_ A2	read value of bit 4, zero under cfg_rst
tap	load_ok	mux	u_axil_port.axil_rdata[0]$_DFFE_PP_ A1	no cfg_rst, and the word is mapped and readable
tap	value_2	mux	u_axil_port.axil_rdata[2]$_DFFE_PP_ A1	read value of bit 2
tap	address_high	net	_024632_ OR4x1_ASAP7_75t_R	araddr[11:6] != 0
tap	address_3_2	net	_024624_ OR2x2_ASAP7_75t_R	araddr[3] or not araddr[2]
tap	address_4	net	net5 BUFx2_ASAP7_75t_R	araddr[4]
tap	address_5	net	net6 BUFx2_ASAP7_75t_R	araddr[5]
tap	version	net	_024810_ INVx1_ASAP7_75t_R	read word is VERSION (araddr[11:2] == 0)
gate	status_high	nor2	A=address_high B=address_3_2	araddr[11:6] and araddr[3] are 0, araddr[2] is 1
gate	status_low	nor2	A=address_4 B=address_5	araddr[5:4] are 0
gate	status_n	nand2	A=status_high B=status_low	read word is not STATUS (araddr[11:2] != 1)
gate	count_n_0	inv	A=count_0	bit 0, inverted
gate	or_0_1	nand2	A=count_n_0 B=count_n_1	count[1:0] != 0
gate	or_2_3	nand2	A=count_n_2 B=count_n_3	count[3:2] != 0
gate	or_4_5	nand2	A=count_n_4 B=count_n_5	count[5:4] != 0
gate	or_6_7	nand2	A=count_n_6 B=count_n_7	count[7:6] != 0
gate	or_8_9	nand2	A=count_n_8 B=count_n_9	count[9:8] != 0
gate	or_10_11	nand2	A=count_n_10 B=count_n_11	count[11:10] != 0
gate	or_12_13	nand2	A=count_n_12 B=count_n_13	count[13:12] != 0
gate	or_14_15	nand2	A=count_n_14 B=count_n_15	count[15:14] != 0
gate	zero_0_3	nor2	A=or_0_1 B=or_2_3	count[3:0] == 0
gate	zero_4_7	nor2	A=or_4_5 B=or_6_7	count[7:4] == 0
gate	zero_8_11	nor2	A=or_8_9 B=or_10_11	count[11:8] == 0
gate	zero_12_15	nor2	A=or_12_13 B=or_14_15	count[15:12] == 0
gate	or_0_7	nand2	A=zero_0_3 B=zero_4_7	count[7:0] != 0
gate	or_8_15	nand2	A=zero_8_11 B=zero_12_15	count[15:8] != 0
gate	count_zero	nor2	A=or_0_7 B=or_8_15	UNKNOWN_TAG_COUNT == 0
gate	status_set	nor2	A=status_n B=count_zero	STATUS read with the counter not zero
gate	value_4_n	aoi21	A1=load_ok A2=status_set B=value_4	inverted new read value of bit 4
gate	value_4_new	inv	A=value_4_n	new read value of bit 4
gate	load_ok_n	inv	A=load_ok	inverted load_ok
gate	load_ok_version	nor2	A=load_ok_n B=version	load_ok outside VERSION reads, so bits 0 and 1 read 0 for VERSION
gate	value_2_n	nor2	A=value_2 B=version	inverted read value of bit 2, or a VERSION read
gate	value_2_new	inv	A=value_2_n	read value of bit 2, or a VERSION read
rewire	value_4_new	mux	u_axil_port.axil_rdata[4]$_DFFE_PP_ A2	bit 4 loads the new value
rewire	value_4_new	mux	u_axil_port.axil_rdata[4]$_DFFE_PP_ A3	(the mux takes the value on A2 and A3)
rewire	load_ok_version	mux	u_axil_port.axil_rdata[0]$_DFFE_PP_ A1	bit 0 reads 0 for VERSION
rewire	load_ok_version	mux	u_axil_port.axil_rdata[1]$_DFFE_PP_ A2	bit 1 reads 0 for VERSION
rewire	value_2_new	mux	u_axil_port.axil_rdata[2]$_DFFE_PP_ A1	bit 2 reads 1 for VERSION
