# Release 2.0's routed layouts (run S12), written by make eco-base-hashes
ce50fa51a9f7003a98454425109a92941766d0075db59e2bc0ef284af74d59a6  build/rxa_lane/6_final.def
345d17d6e50c24af9bdb99e46430ad2617530e8f006e819235d9f5191a43a5a6  build/rxa_lane/6_final.v
bfe47be0bd287703b9f4cf03205142df8976da42c6c8e49f0fe11048bd0fe407  build/rxa_lane/6_final.gds
6b875d5b59d37598be207846ac94f97201287dbef33e9499d3e1c3881c85b9c1  build/ludhiana_rxa/6_final.def
efaa792af5f8016f18cb088265cae80f3d572ecacdc32e45fcb9aad79d193ede  build/ludhiana_rxa/6_final.v
675a98985e9e807d990f2b55fb9be3f53b2e4f182e5595fa4f786e2c8de43095  build/ludhiana_rxa/6_final.gds
