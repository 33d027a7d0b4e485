# slang gives each black-box instance the slice's localparams as parameters,
# which the hardened slice does not have, so they are removed.
setparam -unset ENTRIES -unset SLOT_W t:isu_slice
