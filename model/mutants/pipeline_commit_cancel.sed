# a commit whose read lost its bank still writes
s/^        queue\[i\]\.stage := Waiting;/        queue[i].stage := Read; queue[i].readLine := !bank[queue[i].word].line;/
