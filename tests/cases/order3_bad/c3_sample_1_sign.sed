# The cubic coefficient c3 adds sample_1 once where it subtracts it
s/^      assign c3_next = C3_WIDTH'((sample_0 <<< 1) + sample_0 - (sample_1 <<< 1) - sample_1 + sample_2 - sample_m1);$/      assign c3_next = C3_WIDTH'((sample_0 <<< 1) + sample_0 - (sample_1 <<< 1) + sample_1 + sample_2 - sample_m1);/
