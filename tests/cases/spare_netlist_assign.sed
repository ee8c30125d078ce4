/^ wire spare_north_0_general_low_56;$/a\
 assign spare_north_0_general_low_56 = 1'b0;
