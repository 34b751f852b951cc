0,/\+ LAYER M7 /s//+ LAYER M8 /
