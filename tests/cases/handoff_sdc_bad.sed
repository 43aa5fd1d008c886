# Names that the netlist lacks, each put alone into a copy of the func SDC: a controller cell renamed, a port
# misspelt and a synchronizer stage renamed.
s/u_occ_rx\.u_combine\.u_cell\/Y/u_occ_rx.u_merge.u_cell\/Y/
s/get_ports {test_occ_sel}/get_ports {test_occ_select}/
s/u_rx_enable_sync\.stage_first/u_rx_enable_sync.first_stage/
