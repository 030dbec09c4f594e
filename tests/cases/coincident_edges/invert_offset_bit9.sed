# Surviving mutant of run M1: offset_div2_reg[9] inverted at its output for every reader, the register's own hold
# path included. Readers then see the inverted bit on each load and the bit toggling on every core edge between loads.
s/^\(      offset_div2_reg <= egress_offset\);$/\1 ^ 12'h200;/
/^      offset_div2_reg <= egress_offset ^ 12'h200;$/{
n
s/^    end$/    end else begin\n      offset_div2_reg[9] <= !offset_div2_reg[9];\n    end/
}
