# functional patch of an ECO, found and proved by the equivalence tool
ECO_DIFF = tools/eco_diff.sh
