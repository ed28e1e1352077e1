# fails: stagger
# pin stacks allowed to meet along 8 um of each row only, less than the flow's stacks do
export CHECK_PIN_STACK_OVERLAP_UM = 8
