# Cells of one spare group (DIFRX physical design, Spare cells)
cell sg13g2_sdfrbpq_1 2
cell sg13g2_inv_1 1
cell sg13g2_buf_4 1
cell sg13g2_dlygate4sd3_1 1
cell sg13g2_nand2_1 1
cell sg13g2_nor2_1 1
cell sg13g2_a21oi_1 1
cell sg13g2_antennanp 1
