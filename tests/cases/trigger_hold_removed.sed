# Bad RTL for the trigger's formal check: the stage copies no longer hold in the cycle
# between an arm's load and its command, so from a disarmed trigger they take the
# configuration of the next edge as well.
s/^\(  assign load = \)(!armed && !command) ||/\1!armed ||/
