# The product of c3 and mu is no longer assigned, so the first Horner step takes no c3 term
/^      assign c3_product = (H1_WIDTH+16)'(c3) \* (H1_WIDTH+16)'(\$signed({1'b0, mu_coeff}));$/d
