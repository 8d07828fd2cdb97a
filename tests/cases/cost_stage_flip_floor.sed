s/10'((11'(pass_context.lambda) + 11'd1) >> 1)/10'(11'(pass_context.lambda) >> 1)/
