# Bad fix for make fix-test: a functional register's buffer is no spare cell
fix::take_spare clock_trunk
