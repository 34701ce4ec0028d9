# functional patch of an ECO, found and proved by the equivalence tool
ECO_DIFF = tools/eco_diff.sh

# route steps of the spare-cell ECO, sourced by its own sessions alone so that the
# stages of the releases keep their inputs
ECO_HOOKS = tools/eco_hooks.tcl
