abdac065dc3a806b0a76b94fa2233ac25ab563c876c14fbad6184d72038dfc51  build/replay_compressor/6_final.def
ab757f261660d6e02b735e0d1bb289ecddb26876611232c89b76c9fc3bf5cb7e  build/replay_compressor/6_final.v
