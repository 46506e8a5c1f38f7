329s/if (half_valid \&\& half_index == 2'd3 \&\& !hold)/if (!(half_valid \&\& half_index == 2'd3) \&\& !hold)/
