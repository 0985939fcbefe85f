# The new logic of release 2.1 on spare cells. Nets are those of the routed 2.0 layout; their function
# was found by eco/eco2/plan.py --explore, and the plan proves every changed register against the
# synthesized netlist of the patched RTL.
#
#   _013551_  read strobe (a valid read flit for this node)
#   _013557_  flit address 0x0D (ACC_NEXT)
#   _013554_  flit address bits 7:4 all 0
#   _013556_  flit address bits 3:2 both 1
#   _013574_  flit address bits 1:0 both 0
#   _013289_  READY
#   _010495_  ring reset released
#   _054487_  refused, next state in 2.0
#   _054570_  middle_data[0], next state in 2.0
#   _054576_  middle_data[1], next state in 2.0

# REFUSED
# An ACC_NEXT read with READY low and the ring out of reset sets REFUSED.
next_read      NAND2  A=_013551_ B=_013557_
early_read     NOR2   A=next_read B=_013289_
refused_clear  AOI22  A1=_054487_ A2=_054487_ B1=early_read B2=_010495_
refused_next   INV    A=refused_clear

# REVISION
# A read of REVISION (address 0x0C) clears bit 0 and sets bit 1 of the response, so that it reads 2.
revision_low   NAND2  A=_013551_ B=_013554_
revision_high  NAND2  A=_013556_ B=_013574_
bit0_clear     OAI22  A1=revision_low A2=revision_high B1=_054570_ B2=_054570_
bit0_next      INV    A=bit0_clear
bit1_hold      INV    A=_054576_
bit1_next      OAI22  A1=revision_low A2=revision_high B1=bit1_hold B2=bit1_hold

# REWIRED PINS
rewire  u_ring_node.refused$_SDFFE_PP0P_  D  refused_next
rewire  u_ring_node.middle_data[0]$_DFFE_PP_  D  bit0_next
rewire  u_ring_node.middle_data[1]$_DFFE_PP_  D  bit1_next
