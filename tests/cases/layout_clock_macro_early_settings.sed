s/^(export MACRO_CLOCK_EARLY +=) 50$/\1 150/
