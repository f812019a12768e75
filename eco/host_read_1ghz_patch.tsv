# Release 1.9's patch at 1 GHz as gates of the spare types, added as new cells, mapped by hand from eco/host_read_rtl.patch
# Each existing net that the patch taps is found on release 1.6's final layout at 1 GHz by the query in its row (pin:
# instance and pin). The head entry's allocated term is gated where the two cells of beat 0's readiness read it, so
# the gates sit on the registers' side of those cells and not on the path from the decrypt unit's results. Equivalence
# of the final netlist with release 1.9's RTL proves the taps. The gates are listed so that every input is a tap or an
# earlier gate. The outputs of the state and head registers start critical paths of the 1 GHz grade, so the patch
# loads each with one inverter placed beside its register.
kind	name	type	pins	meaning
tap	open_state_n	pin	u_read_return.state[1]$_DFFE_PP_ QN	the return path is in neither KEY nor LOAD
tap	to_merge	pin	_049785_ Y	the line in the return path is a partial write's, from the inverter of its register
tap	fill_entry	pin	_050598_ Y	entry of the line in the return path, from the inverter of its register
tap	head_n	pin	u_host_port.head_pointer$_DFF_P_ QN	head entry, inverted
tap	head_allocated	pin	_050631_ B1	head entry allocated, as beat 0's readiness reads it
gate	open_state	inv	A=open_state_n	the return path is in KEY or LOAD, one inverter beside the register
gate	head	inv	A=head_n	head entry, one inverter beside the register
gate	other_entry	xor2	A=fill_entry B=head	the return path fills the other entry
gate	read_on_head	nor2	A=other_entry B=to_merge	the return path holds a read on the head entry
gate	head_allocated_n	inv	A=head_allocated	head entry not allocated
gate	head_ready	aoi21	A1=open_state A2=read_on_head B=head_allocated_n	head entry allocated and not waiting for its last block
rewire	head_ready	pin	_050631_ B1	beat 0's readiness takes the closed entry only
rewire	head_ready	pin	_050656_ D	(the second cell of beat 0's readiness)
