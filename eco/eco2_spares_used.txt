# Spare cells that release 2.2 uses, read by the layout figures
spare_registers_00_dff_0
spare_registers_00_dff_1
spare_registers_00_xor2_0
spare_registers_00_nand3_0
spare_registers_00_aoi21_0
spare_registers_00_or2_1
spare_registers_00_ao22_0
spare_registers_00_nand2_1
spare_registers_00_nor2_1
spare_registers_00_or2_0
spare_registers_00_nor2_0
spare_registers_00_ao22_1
spare_registers_00_inv_2
spare_registers_00_and2_1
spare_registers_00_inv_0
spare_registers_01_or2_1
