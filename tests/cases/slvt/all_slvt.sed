s/_ASAP7_75t_L\([ (]\)/_ASAP7_75t_SL\1/
