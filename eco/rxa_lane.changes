# Revision 2.1 in the partition: the loss limit resets to 5
# Bit 0 of the loss limit loads 1 in reset, in the ring register and in its
# core copy. The AND-OR gate in front of each D stays and feeds an inverter;
# a NAND2 of that and the released reset then drives D, so that D is the old
# next value out of reset and 1 in it.

# Ring register, reset by the ring reset synchronizer
gate ring_limit_next_n inv A=_18640_/Y
gate ring_limit_next nand2 A=@ring_limit_next_n B=rebuffer350/Y
move u_ring_node.ring_loss_limit[0]$_DFFE_PP_/D @ring_limit_next

# Core copy, reset by the core reset synchronizer
gate core_limit_next_n inv A=_19714_/Y
gate core_limit_next nand2 A=@core_limit_next_n B=_16289_/Y
move u_ring_node.u_config_sync.core_value[6]$_DFFE_PP_/D @core_limit_next
