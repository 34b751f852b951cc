s/^(export PIN_CHANNEL_DENSITY *= *).*/\15/
