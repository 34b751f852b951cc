# the counter never gives the commit read precedence over loads
s/(REVISION = 0 | commitLost = 2 | !loadHere)/(REVISION = 0 | !loadHere)/
