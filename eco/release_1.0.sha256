c25df245c98a95a59fd0776334bfd045f6a44c669d3f77851ee6568e1556e8c4  build/replay_compressor/6_final.def
44b24977e595fb6fb7dff27bda4758e53befc71f1f102054590f73899dfa6e47  build/replay_compressor/6_final.v
