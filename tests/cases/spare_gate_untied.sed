s/^\( sg13g2_nand2_1 spare_north_0_general_3 (\.A(\)spare_north_0_general_low_56)/\1sample_valid)/
