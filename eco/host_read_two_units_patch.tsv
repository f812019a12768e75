# Release 1.9's patch at two units as gates of the spare types, added as new cells, mapped by hand from eco/host_read_rtl.patch
# Each existing net that the patch taps is found on release 1.5's final layout by the query in its row (pin: instance
# and pin). The head entry's allocated terms are gated where the one AO33 of beat 0's readiness reads them, so the
# gates sit on the registers' side of that AO33 and not on the path from the decrypt units' results. Equivalence of
# the final netlist with release 1.9's RTL at two units proves the taps. The gates are listed so that every input is
# a tap or an earlier gate.
kind	name	type	pins	meaning
tap	open_state_n	pin	rebuffer8574 Y	the return path is in neither KEY nor LOAD, from the buffer of its state register that the critical paths leave out
tap	to_merge_n	pin	u_read_return.to_merge$_DFFE_PP_ QN	the line in the return path is a read
tap	fill_entry_n	pin	u_read_return.fill_entry$_DFFE_PP_ QN	entry of the line in the return path, inverted
tap	head_n	pin	u_host_port.head_pointer$_DFF_P_ QN	head entry, inverted
tap	allocated_n_0	pin	u_host_port.entry_allocated[0]$_DFFE_PP_ QN	entry 0 not allocated
tap	allocated_n_1	pin	u_host_port.entry_allocated[1]$_DFFE_PP_ QN	entry 1 not allocated
tap	allocated_0	pin	_083583_ B3	entry 0 allocated, as beat 0's readiness reads it
tap	allocated_1	pin	_083583_ A3	entry 1 allocated, as beat 0's readiness reads it
gate	other_entry	xor2	A=fill_entry_n B=head_n	the return path fills the other entry
gate	head_filling	nor2	A=open_state_n B=other_entry	the return path is in KEY or LOAD on the head entry
gate	ready_0	aoi21	A1=head_filling A2=to_merge_n B=allocated_n_0	entry 0 allocated and, as the head, not waiting for its last block
gate	ready_1	aoi21	A1=head_filling A2=to_merge_n B=allocated_n_1	entry 1 allocated and, as the head, not waiting for its last block
rewire	ready_0	pin	_083583_ B3	beat 0's readiness takes entry 0 only when it is closed
rewire	ready_1	pin	_083583_ A3	beat 0's readiness takes entry 1 only when it is closed
