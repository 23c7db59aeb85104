"""Bit-exact, cycle-accurate model of Indravati-CPR."""
