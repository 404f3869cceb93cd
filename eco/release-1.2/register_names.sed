# the spare flop that holds the new register, named as the register for the proofs, which pair
# registers by name
s/\bspare_13_sg13g2_sdfrbpq_1_0\b/\\u_journal.read_stale$_DFF_PN0_ /g
