s/\( spare_west01_nand2_2 B \) //
