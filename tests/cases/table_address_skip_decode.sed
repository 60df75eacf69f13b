# bad input: the state machine goes from IDLE straight to EXECUTE, so a table takes the address in the
# cycle after it was loaded
s/state <= DECODE;/state <= EXECUTE;/
