# the invariants of mutant 1 without those that keep words 0 to 20 of bank B
# alike, so the induction step must fail where unit 2 reads word 20
exec(open("tests/mutants/m1.py").read())
invariants = invariants[:-len(below)]
