# TERMS
# The reset default needs rst_n asserted, the inverse of the pin, which the reset tree already carries
# on several nets. The branch that feeds the pattern macros holds B0's worst setup path, so a net on it
# is taken only if no other carries the term.
term reset_active  !rst_n
avoid u_permute.g_macro

# POLY 0 RESET DEFAULT
# The old input is 0 while rst_n is asserted, so an OR with the asserted reset sets the bit and leaves
# every other case as it was. The eight gates come from one register-width set.
spare poly_0   OR2x2_ASAP7_75t_L wide A=old(u_poly.poly[0][0]) B=reset_active
spare poly_1   OR2x2_ASAP7_75t_L wide A=old(u_poly.poly[0][1]) B=reset_active
spare poly_3   OR2x2_ASAP7_75t_L wide A=old(u_poly.poly[0][3]) B=reset_active
spare poly_12  OR2x2_ASAP7_75t_L wide A=old(u_poly.poly[0][12]) B=reset_active
spare poly_16  OR2x2_ASAP7_75t_L wide A=old(u_poly.poly[0][16]) B=reset_active
spare poly_18  OR2x2_ASAP7_75t_L wide A=old(u_poly.poly[0][18]) B=reset_active
spare poly_19  OR2x2_ASAP7_75t_L wide A=old(u_poly.poly[0][19]) B=reset_active
spare poly_20  OR2x2_ASAP7_75t_L wide A=old(u_poly.poly[0][20]) B=reset_active

# REGISTER INPUTS
input u_poly.poly[0][0]   poly_0
input u_poly.poly[0][1]   poly_1
input u_poly.poly[0][3]   poly_3
input u_poly.poly[0][12]  poly_12
input u_poly.poly[0][16]  poly_16
input u_poly.poly[0][18]  poly_18
input u_poly.poly[0][19]  poly_19
input u_poly.poly[0][20]  poly_20

# ID
# ECO 1's gate for ID bit 0 keeps the released input on its B1 pin, which gives 1 on an ID read, so the
# register takes that net again and the gate is left without a load.
input u_regs.ack_rdata[0]  net(eco1_cell_id_bit_0/B1)
