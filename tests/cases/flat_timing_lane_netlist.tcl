# bad input: the lane's netlist left out, so that the top links its four lanes as empty boxes
set expected_miss link
set netlists [lrange $netlists 1 end]
