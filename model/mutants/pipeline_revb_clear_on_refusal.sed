# a commit read refused by a higher rank clears the counter
s/^    if commitWon then/    if commitWon | (exists i: Slot do i < count \& queue[i].stage = Picked endexists \& !commitRefused) then/
