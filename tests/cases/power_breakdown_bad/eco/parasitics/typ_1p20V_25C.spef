*SPEF "ieee 1481-1999"
*DESIGN "im2c"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*NAME_MAP
*1 u_front.a_reg
*2 a_q

*D_NET *2 0.002
*CONN
*I *1:Q O *D sg13g2_dfrbpq_1
*END
