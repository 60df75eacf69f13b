# bad input: no list of known misses
# fails: cannot read signoff/pending.missing
set pending_file signoff/pending.missing
