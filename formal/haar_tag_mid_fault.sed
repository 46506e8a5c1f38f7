329s/if (half_valid \&\& half_index == 2'd3 \&\& !hold)/if (1'b0 \&\& !hold)/
