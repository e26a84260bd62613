# Checksums of the released base layouts (final.def of each configuration), written by make base-checksums
18a9369a1f729c16fa8ed19898ef1d406e6bab4d82b76bdafe771f47bd791331  checkpoint_alias
1dcc834a4a46cc619405ba24369408a2ed9edd5f2768fd56bc75e9d3475c7180  checkpoint_alias_1100
