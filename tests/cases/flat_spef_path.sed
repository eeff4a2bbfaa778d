s/\(FLAT_INSTANCE_SPEFS='.*\)u_chain2 /\1u_chain1 /
