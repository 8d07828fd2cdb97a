s/assign read_end = block_active \&\& row == (tall ? 3'd7 : 3'd3);/assign read_end = block_active \&\& row == (tall ? 3'd7 : 3'd2);/
