[[goal]]
figure = "period_ns"
max = 7.40
