import numpy as np

from fixed import to_float

AXIS = np.array([0.0, 0.0, 1.0, 0.0, 0.0, 0.0])


# SPATIAL ALGEBRA

def skew(r):
    return np.array([[0.0, -r[2], r[1]], [r[2], 0.0, -r[0]], [-r[1], r[0], 0.0]])


def crm(v):
    result = np.zeros((6, 6))
    result[:3, :3] = skew(v[:3])
    result[3:, :3] = skew(v[3:])
    result[3:, 3:] = skew(v[:3])
    return result


def crf(v):
    return -crm(v).T


def joint_transform(cos_q, sin_q, rotation, translation):
    joint_rotation = np.array([[cos_q, sin_q, 0.0], [-sin_q, cos_q, 0.0], [0.0, 0.0, 1.0]])
    transform = np.zeros((6, 6))
    transform[:3, :3] = joint_rotation @ rotation
    transform[3:, :3] = joint_rotation @ translation
    transform[3:, 3:] = joint_rotation @ rotation
    return transform


# CONFIGURED MODEL

def real(matrix):
    return np.array([[to_float(value) for value in row] for row in matrix])


class RealModel:
    """The arm exactly as configured (Q8.15 values), in double precision."""

    def __init__(self, arm):
        self.joints = arm.joints
        self.inertias = [real(arm.inertia_fixed(joint)) for joint in range(arm.joints)]
        self.rotations = [real(arm.tree_rotation_fixed(joint)) for joint in range(arm.joints)]
        self.translations = [real(arm.tree_translation_fixed(joint)) for joint in range(arm.joints)]
        self.base_acceleration = np.array([to_float(value) for value in arm.base_acceleration_fixed()])

    def transforms(self, knot_state):
        return [joint_transform(to_float(state[0]), to_float(state[1]), self.rotations[joint],
                                self.translations[joint])
                for joint, state in enumerate(knot_state)]


# ARTICULATED-BODY ALGORITHM

def forward_dynamics(model, knot_state):
    """Returns (qdd per joint, largest magnitude of any intermediate)."""
    joints = model.joints
    transforms = model.transforms(knot_state)
    rates = [to_float(state[2]) for state in knot_state]
    torques = [to_float(state[3]) for state in knot_state]
    values = []
    velocity = np.zeros(6)
    bias_velocity = []
    articulated = []
    bias = []
    for joint in range(joints):
        velocity = transforms[joint] @ velocity + AXIS * rates[joint]
        momentum = model.inertias[joint] @ velocity
        bias_velocity.append(crm(velocity) @ AXIS * rates[joint])
        articulated.append(model.inertias[joint].copy())
        bias.append(crf(velocity) @ momentum)
        values += [velocity, momentum, bias[-1]]
    gains = [None] * joints
    pivots = [None] * joints
    efforts = [None] * joints
    for joint in range(joints - 1, -1, -1):
        column = articulated[joint] @ AXIS
        pivots[joint] = column[2]
        efforts[joint] = torques[joint] - bias[joint][2]
        gains[joint] = column / pivots[joint]
        reduced = articulated[joint] - np.outer(column, gains[joint])
        reduced_bias = bias[joint] + reduced @ bias_velocity[joint] + gains[joint] * efforts[joint]
        values += [articulated[joint], bias[joint], gains[joint], np.array([1.0 / pivots[joint]]),
                   np.array([efforts[joint] / pivots[joint]]), reduced, reduced_bias]
        if joint > 0:
            partial = transforms[joint].T @ reduced
            articulated[joint - 1] += partial @ transforms[joint]
            bias[joint - 1] += transforms[joint].T @ reduced_bias
            values += [partial, articulated[joint - 1], bias[joint - 1]]
    acceleration = model.base_acceleration.copy()
    accelerations = []
    for joint in range(joints):
        acceleration = transforms[joint] @ acceleration + bias_velocity[joint]
        values.append(acceleration)
        joint_acceleration = efforts[joint] / pivots[joint] - gains[joint] @ acceleration
        acceleration = acceleration + AXIS * joint_acceleration
        accelerations.append(joint_acceleration)
        values.append(acceleration)
    largest = max(float(np.abs(value).max()) for value in values)
    return np.array(accelerations), largest


def inverse_dynamics(model, knot_state, accelerations):
    """Joint torques for given accelerations (recursive Newton-Euler); torques in the state ignored."""
    transforms = model.transforms(knot_state)
    rates = [to_float(state[2]) for state in knot_state]
    velocity = np.zeros(6)
    acceleration = model.base_acceleration.copy()
    forces = []
    for joint in range(model.joints):
        velocity = transforms[joint] @ velocity + AXIS * rates[joint]
        acceleration = (transforms[joint] @ acceleration + AXIS * accelerations[joint]
                        + crm(velocity) @ AXIS * rates[joint])
        inertia = model.inertias[joint]
        forces.append(inertia @ acceleration + crf(velocity) @ inertia @ velocity)
    torques = [0.0] * model.joints
    for joint in range(model.joints - 1, -1, -1):
        torques[joint] = forces[joint][2]
        if joint > 0:
            forces[joint - 1] = forces[joint - 1] + transforms[joint].T @ forces[joint]
    return torques


def horizon_dynamics(arm, states):
    model = RealModel(arm)
    return [forward_dynamics(model, knot)[0] for knot in states]
