s/^(export CORE_UTILIZATION +=) 52$/\1 60/
