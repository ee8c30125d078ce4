s/^\( sg13g2_nand2_1 spare_north_0_general_3 (\.A(\)spare_[a-z0-9_]*_low_[0-9]*)/\1sample_valid)/
