# refused: the patch moves a placed cell (spare_000_nand2_0)
[[move]]
cell = "spare_000_nand2_0"
to = [10.0, 10.0]
