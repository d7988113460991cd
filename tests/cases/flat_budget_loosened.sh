# expect: run .*FLAT_INPUT_MAX_PS = 700 loosens
# An override may only tighten a budget, so raising the bank input budget
# from 620 to 700 ps must stop the run.
FLAT_INPUT_MAX_PS=700
