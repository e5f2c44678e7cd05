# TERMS
# Each term is a net that B0's routed netlist already carries, found by its function of the request
# and state registers. Registers are named as in the RTL, and a bus compare counts from its lowest bit.
term request       u_regs.state == 1
term status        u_regs.request_address == 1
term strobe_1      u_regs.request_strobes[1]
term table_state   u_regs.state == 2 | u_regs.state == 3 | u_regs.state == 4
term write         u_regs.request_write
term not_write     !u_regs.request_write
term not_id        !(u_regs.request_address == 0)
term not_status    !(u_regs.request_address == 1)
term id_read       u_regs.request_address == 0 & !u_regs.request_write & !(u_regs.state == 2 | u_regs.state == 3 | u_regs.state == 4)

# COUNT CLEAR
# A STATUS write with byte 1 strobed, in REQUEST, masks the count's next value. The old input already
# carries the reset and the increment.
cell keep_count  NAND4xp75_ASAP7_75t_L A=request B=status C=write D=strobe_1
cell count_0     AND2x2_ASAP7_75t_L  A=old(u_regs.timeouts[0]) B=keep_count
cell count_1     AND2x2_ASAP7_75t_L  A=old(u_regs.timeouts[1]) B=keep_count
cell count_2     AND2x2_ASAP7_75t_L  A=old(u_regs.timeouts[2]) B=keep_count
cell count_3     AND2x2_ASAP7_75t_L  A=old(u_regs.timeouts[3]) B=keep_count
cell count_4     AND2x2_ASAP7_75t_L  A=old(u_regs.timeouts[4]) B=keep_count
cell count_5     AND2x2_ASAP7_75t_L  A=old(u_regs.timeouts[5]) B=keep_count
cell count_6     AND2x2_ASAP7_75t_L  A=old(u_regs.timeouts[6]) B=keep_count
cell count_7     AND2x2_ASAP7_75t_L  A=old(u_regs.timeouts[7]) B=keep_count

# RESPONSE
# A STATUS write answers OKAY, and an ID read gives bit 0 low and bit 1 high. The table states load
# their own response, so the terms leave them alone.
cell error       OA31x2_ASAP7_75t_L  A1=not_status A2=not_write A3=table_state B1=old(u_regs.ack_error)
cell id_bit_0    OA31x2_ASAP7_75t_L  A1=not_id A2=write A3=table_state B1=old(u_regs.ack_rdata[0])
cell id_bit_1    OR2x2_ASAP7_75t_L   A=old(u_regs.ack_rdata[1]) B=id_read

# REGISTER INPUTS
input u_regs.timeouts[0]   count_0
input u_regs.timeouts[1]   count_1
input u_regs.timeouts[2]   count_2
input u_regs.timeouts[3]   count_3
input u_regs.timeouts[4]   count_4
input u_regs.timeouts[5]   count_5
input u_regs.timeouts[6]   count_6
input u_regs.timeouts[7]   count_7
input u_regs.ack_error     error
input u_regs.ack_rdata[0]  id_bit_0
input u_regs.ack_rdata[1]  id_bit_1
