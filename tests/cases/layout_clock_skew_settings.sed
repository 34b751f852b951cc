s/^(export CTS_MAX_SKEW +=) 40$/\1 5/
