# registers whose cones are copied whole from the new synthesis
# The tone product is a multiplier: the sign-off's equivalence check does not
# finish a proof between two multipliers of different structure, which
# pairing with the old product's low bits would ask of it.
u_rot.enter_product[*]
