# u_chain2 timed on the partition's flow SPEF in place of its sign-off SPEF
s|^\(spef\tu_chain2\t\).*$|\1build/smap_chain/final/smap_chain.spef|
