# Release 1.9's patch at 900 MHz as gates of the spare types, mapped by hand from eco/host_read_rtl.patch
# Each existing net that the patch taps is found on release 1.8's final layout by the query in its row
# (pin: instance and pin). The head entry's allocated term is taken at the one AND3 that forms beat 0's
# readiness from it, so the gate sits on the registers' side of that AND3 and not on the path from the
# decrypt unit's results. Taps whose wire reaches above the ECO's layers are avoided: the state and the
# line kind are taken from the inverters of their registers, since QN of to_merge climbs to M5.
# Equivalence of the final netlist with release 1.9's RTL proves the taps. The gates are listed so that
# every input is a tap or an earlier gate.
kind	name	type	pins	meaning
tap	open_state	pin	_048515_ Y	the return path is in KEY or LOAD, from the inverter of its state register
tap	to_merge	pin	_050253_ Y	the line in the return path is a partial write's, from the inverter of its register
tap	fill_entry_n	pin	u_read_return.fill_entry$_DFFE_PP_ QN	entry of the line in the return path, inverted
tap	head_n	pin	u_host_port.head_pointer$_DFF_P_ QN	head entry, inverted
tap	head_allocated	pin	_050152_ A	head entry allocated, the AND3 of beat 0's readiness
gate	other_entry	xor2	A=fill_entry_n B=head_n	the return path fills the other entry
gate	read_on_head	nor2	A=other_entry B=to_merge	the return path holds a read on the head entry
gate	head_allocated_n	inv	A=head_allocated	head entry not allocated
gate	head_ready	aoi21	A1=open_state A2=read_on_head B=head_allocated_n	head entry allocated and not waiting for its last block
rewire	head_ready	pin	_050152_ A	beat 0's readiness takes the closed entry only
