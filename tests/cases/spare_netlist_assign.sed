0,/^ wire \(spare_[a-z0-9_]*_low_[0-9]*\);$/s//&\n assign \1 = 1'b0;/
