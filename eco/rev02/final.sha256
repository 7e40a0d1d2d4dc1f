6dd93ff4350dcbe03e8290873b063cff5c755f8f10076937ae4e6251c32021f7  build/rqp_top/results/asap7/rqp_top/rev02/6_final.def
