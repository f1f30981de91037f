# Two of every three logic cells in the COMPONENTS section become SLVT.
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && /_ASAP7_75t_[RL] / && !/TAPCELL/ {
  if (++count % 3 != 0) sub(/_ASAP7_75t_[RL] /, "_ASAP7_75t_SL ")
}
{ print }
