# The lane stage's pending flag left out of its reset
s/      pending       <= 1'b0;/      pending       <= pending;/
