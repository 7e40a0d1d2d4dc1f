c5fa30fc464c196e89e467f80482544cfdc9dbea14dd72f547ee9090c8480eb5  build/rqp_top/results/asap7/rqp_top/rev03/6_final.def
