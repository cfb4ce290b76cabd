# Bad RTL for the trigger's formal check: a command no longer takes TRIG_CTRL.last, so
# every walk fires at stage 0, which is right only for last 0.
s/^\(        last_stage <= \)last_decoded;/\1STAGES'(1);/
