s/\(- \S* [A-Z0-9a-z]*x[0-9p]*\)_ASAP7_75t_R /\1_ASAP7_75t_SL /
