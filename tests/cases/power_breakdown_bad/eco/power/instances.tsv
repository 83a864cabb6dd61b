instance	cell	internal_w	switching_w	leakage_w	total_w
u_front.a_reg	sg13g2_dfrbpq_1	1e-6	2e-7	1e-9	1.201e-6
u_mystery.b	sg13g2_buf_1	1e-6	0	0	1e-6
